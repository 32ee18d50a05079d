# edp_unpacker

edp_unpacker is the transfer-unit unpacker of an automotive eDP receiver. It takes four
decoded PHY lanes at four symbols per lane per 135 MHz link cycle, descrambles them, drops
transfer-unit fill, cuts each lane's bit stream into pixel units of 16 to 48 bits, restores
pixel order across the lanes and packs the units into a 256-entry FIFO into the 120 MHz
pixel clock domain. There the components are placed and MSB-aligned to 12 bits, 4:2:0 line
pairs are joined through a line store, and a timing generator rebuilds sync and data enable
from the Main Stream Attributes. The output is a valid/ready stream of four pixels per
cycle. Control, attribute copies and error counters sit on a 32-bit APB4 port at 50 MHz.
The block is one flat level on IHP SG13G2 with nine SRAM macros, built with the project's
own Yosys and OpenROAD scripts.

![Routed layout, run u26](runs/route.png)

The picture is u26's final database drawn by `flow/layout_image.py` (the final stage's
image, copied into `runs/`).

**Status: not signed off.** The RTL was changed after its freeze at b2bfbf7 for four
sets of defects (records `repairs`, `repairs_second`, `repairs_third` and
`repairs_fourth`). The latest repair makes STATUS's fmt and bpc a copy of the frame's
format that loads in the link cycle in which link_packing rises, so that a read never
shows link_packing 0 with the format of a frame that was not packed (edp_unpacker
interface, section 4.3; specification, section 4.6). Each defect has a testbench run
that fails on the RTL before its repair and passes after it (`make repairs-before`,
`make repairs`; status_format for the latest, which fails on c955c17). The bench's run
clear_in_flight catches the one-line fault of `rtl/apb_regs.sv` listed in
`tests/faults/faults.txt` (a link clear written while another clear's transfer is out
is lost), which `make faults` checks. On the repaired RTL (469704b) every run of the
testbench, `make repairs` (13 runs), `make repairs-before`, `make faults`, the latency
testbench (12 cycles), `make recovery`, `make multicycle`, `make four-state` and
sign-off's lock, design, bench, coverage and mutant checks pass (record
`repairs_fourth`). RTL freeze is declared again at 469704b; the outline is unchanged.
The last finished layout is u26 of c955c17; the layout of 469704b, run b27, has not
finished.

**Layout of 469704b: not finished.** Run b27 (the flow scripts of f3c2d79, unchanged,
12 threads) took the repaired RTL from synthesis through placement, the clock trees
(link_clk insertion 2.421 ns and skew 0.320 ns on placement parasitics) and global
routing (no overflow after the stage's repair). Its detailed route r27 ended at the
routing stage's bound of 10 iterations with 119 router violations and 52 nets over
the antenna ratio, and on its own extraction setup is -1.268 ns at 156 link_clk
endpoints (the packer's word registers to the FIFO banks' input registers) and
-0.275 ns at 127 pix_clk endpoints (u_timing.region to u_line_store). Its route fix
stage ended its first session at 26 markers (down from 119) and was routing in its
second when this file was written, with its antenna rounds still to come; it did not
finish within the session, and there is no final database, GDS, view or sign-off run
of 469704b. The closing round (`make eco-close ECO=6`) has not run on it.

**Last finished layout: u26 of c955c17, SIGNOFF FAIL.** Its figures stand in the
targets table as misses. The whole sign-off run s26 on u26 (`ECO=0`, recorded in
`runs/signoff.csv`) passes 25 checks, routing, DRC, LVS, equivalence, gate-level
simulation, bench, coverage, mutants, crossings, power (71.79 mW) and IR drop among
them, and fails on clocks (slew 323.94 ps at the typical corner at
u_packer.entry_data[1]/CLK, 2 pins over 150 ps) and on antenna, only by a stale
pending row since removed. Setup misses by 0.802 ns at 70 endpoints (the FIFO write
words to the banks), hold by 0.038 ns at the slow corner and 0.018 ns at the fast
corner, and 219 pins are over the slew limit at the slow corner, 19 at the typical
and 7 at the fast corner. The hand-off set of u26 (`make handoff RUN=u26` at commit
bcffd78, 17 files) passes its integration check; it is an engineering drop of a
layout that is not signed off and of the RTL before the STATUS repair. The release
notes in `doc/` describe the earlier drop of z22 (RTL 6414e3c) and have not been
rewritten.

Against the bound stated for a layout that still misses, the misses stated for c20
before the repairs (setup -0.060
ns at one endpoint, 111 slew pins at the slow corner and none at the typical and fast
corners, link_clk skew 0.674 ns, insertion at most 2.7 ns, clock slew at most 0.3 ns
with sign-off's clocks check passing, hold met at both corners, no antenna net, no
router violation, at most 37 trunk breaks, a starting utilization that the targets
check passes), u26 misses setup, hold, the slew pins at all three corners, link_clk
insertion (2.877 ns) and skew (0.866 ns), clock slew (0.421 ns) and the starting
utilization (46.74%); it meets antenna, routing and the trunk bound (6 breaks).

Each row of the targets table names its run. b27 (and its routing stage r27) is of
the repaired RTL 469704b; u26 and s26 are of c955c17, whose layout and sign-off
figures stand until the layout of 469704b is finished and signed off; a row that names
a run of 6414e3c or older (z22, w22, b22 and before) has not been measured on either.
Runs and their commits are listed in `runs/index.rst`.

## Targets

Each row names its run, and the run table in `runs/index.rst` gives the flow state of
each run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification, the header_drop and extra_units runs, the thirteen repair runs and clear_in_flight | all pass | all 28 runs pass on 469704b (sign-off's bench check runs the 12 of design.json, its coverage and mutant checks all 28); the first nine repair runs each fail on the RTL of 4b1c2d7, symbol_rounding and msa_behind_discard on 6414e3c, blank_line_count on f7c297d, status_format on c955c17; clear_in_flight fails on the fault of `tests/faults/faults.txt` | sign-off's lock, design, bench, coverage and mutant checks on 469704b, `make faults`, `make repairs` and `make repairs-before` (record `repairs_fourth`) |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload` in sign-off's bench check on 469704b (record `repairs_fourth`) |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst (1,152 of 96,000 units) | `make latency` on 469704b (record `repairs_fourth`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (86.7% by the design's own bench), control 100%; survivors 13, 20 and 30, mutant 10 set aside by the check's rule and redrawn; 20 is proved unobservable and 13 under a stated condition (`make mutant-proofs`, 14 tasks pass on 469704b; record `mutants`) | sign-off's mutants check and `make mutant-proofs` on 469704b (record `repairs_fourth`) |
| Multicycle path inside link_clk | a testbench assertion, seen to fail on a bad input | `make multicycle`: 17 lane-count changes in 4 bench runs, 8 of them while a frame was being packed, 0 violations; `make multicycle-fault`: 41 violations on an msa_capture whose resync leaves packing_state set | both on 469704b (record `repairs_fourth`) |
| Coverage, lines and branches | 90% | 98.3% lines, 97.4% branches by the design's own bench | sign-off's coverage check on 469704b (record `repairs_fourth`) |
| Setup, slow corner, after the clock tree | slack at least 0 | link_clk -0.300 ns at 8 endpoints, pix_clk -0.099 ns at 7 | run b27, placement parasitics |
| Hold, both corners, after the clock tree | slack at least 0 | met: +0.033 ns (link_clk, slow corner), +0.040 ns at the fast corner | run b27, placement parasitics |
| Setup after global routing | slack at least 0 | link_clk -0.737 ns at 99 endpoints (u_packer.word_head to the FIFO banks' input registers), pix_clk -0.660 ns at 139 (u_timing.region to u_line_store); 16 pins over the slew limit | run b27, global-route parasitics after the stage's repair |
| Setup and hold after detailed routing | slack at least 0 | not met on u26: setup -0.802 ns at the slow corner in func at 70 of 16,411 endpoints (u_fifo_write.word_side[15] to fifo_bank[4].u_sram.a_data[6]); hold -0.038 ns at the slow corner at 3 endpoints (fifo_bank[3] write data), -0.002 ns at the typical corner at 1 and -0.018 ns at the fast corner at 2 (fifo_bank[0]'s read address to fifo_bank[4]'s B_ADDR); the closing round has not run on u26 | run u26, sign-off's slack check (run s26) |
| Slew and capacitance after routing | Liberty and SDC limits | not met on u26: 219 pins over the 0.6 ns slew limit at the slow corner (1.24 ns at worst, _60278_/A), 19 at the typical and 7 at the fast corner | run u26, sign-off's electrical check (run s26) |
| Detailed routing | no violation | met: sign-off's routing check passes (5.971 m of wire); the router's count 0 after the route fix stage (r26 left 4); no net over the antenna ratio (sign-off's antenna check finds none; its FAIL in s26 is the stale pending row of u24, removed) | run u26, sign-off's routing and antenna checks (run s26) |
| Starting utilization, 2:1 outline | 46% | not met by the check's bound: 46.74% on b27's floorplan (922,455 um2 of cells after scan replacement over 1,973,430 um2 of rows; 46.74% on u26 by `scripts/check_targets.tcl`), core 2517.60 x 1258.74 um, die 2537.76 x 1281.42 um (3,251,936 um2 against the locked goal of at most 3,252,000 um2); the frozen 333 rows are kept, since the 335 rows that come nearest 46% make a die over the locked area; final utilization of u26 62.74% | floorplan stage of run b27; `scripts/check_targets.tcl` on u26 |
| Cell count | planned size from one synthesis (specification section 1) | 54,416 after synthesis of 469704b (run b27); on u26 (c955c17, 54,455 after synthesis) 26,584 cells added after synthesis (16,211 repair, 4,232 clock buffers, 354 clock gates, 2,483 ties, 1,363 bypass, 760 hold buffers, 378 diodes, 404 port and 399 macro output buffers) and 2,593 resized | run b27's synthesis, `make cell-kinds` on u26, sign-off run s26 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | not met: link_clk 2.877 / 0.866 ns at the slow corner with max RC (latest fifo_bank[3].u_sram.u_macro/A_CLK, earliest lane[2].u_decode.msa_data[22]), pix_clk 2.070 / 0.333 ns; fast corner with min RC link_clk 1.246 / 0.373 ns, pix_clk 0.872 / 0.113 ns | run u26, `make clock-checks` with the views' max and min SPEF |
| Clock slew at most 0.3 ns | every clock-tree pin | not met: link_clk 0.421 ns at u_packer.entry_data[1]/CLK at the slow corner with max RC, behind the entry gate clone u_packer.g_entry[12].u_entry_gate.u_cell_fifo2_5 (0.399 ns at its GCLK), and 0.327 ns at clkbuf_1_1_0_link_clk_tap_fifo2_net/A; pix_clk 0.171 ns, pclk 0.105 ns; sign-off's clocks check fails at the typical corner (323.94 ps at the same pin, limit 150 ps) | run u26, `make clock-checks`; run s26 |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | not met: 6 breaks on 2 trunk nets (link_clk_trunk_n12_net and n8_net), short Metal2 and Metal3 pieces next to their pins (u24: 13) | run u26, `scripts/clock_trunk_report.tcl` (`make clock-checks`) |
| Global routing | no overflow | met after the stage's repair and incremental route (0); the first route left 49 | run b27 |
| Scan chains | at most 500 flops, one domain, no end on a synchronizer stage | 18 chains, 7,708 flops (at most 459 a chain) | run u26, `make scan-shift` |
| Clock-domain crossings and netlist structure | sign-off crossings and structure | both pass | run s26 |
| No control output unknown after reset | none | none (2,406 pixel cycles) | `make four-state` on run b27's synthesized netlist of 469704b |
| Targets sign-off does not measure | aging derate, transition limits, TopMetal2 unused, utilization | aging derate, transition limits and TopMetal2 pass; the data slew fails (1.243 ns at the slow corner with max RC, _60278_/A) and the starting utilization fails (46.74% against 46%) | run u26, `scripts/check_targets.tcl` |
| Scan shift through every chain | every chain | 18 chains, 7,708 flops, 523 shift cycles, pass on the final netlist | run u26 (`make scan-shift`); `make scan-shift-fault` on u22, whose cut chain and held flop both fail |
| Static IR drop | at most 3% per rail | 0.31% (3.69 mV) on VDD, 0.28% (3.41 mV) on VSS | run u26, sign-off's ir check (run s26) |
| Power on the workload | reported | 71.79 mW (typical corner, workload run) | run u26, sign-off's power check (run s26) |
| DRC and LVS | clean | DRC: 0 markers of the kit's deck (extra rules left out above 10,000 cells, density not checked); LVS clean | run u26, sign-off's drc and lvs checks (run s26) |
| Whole sign-off run | SIGNOFF PASS | FAIL: 25 checks pass; clocks fails (clock slew 323.94 ps at the typical corner at u_packer.entry_data[1]/CLK, limit 150 ps) and antenna fails on the stale pending row of u24 alone; slack and electrical are open under their pending rows | run s26 on run u26, record `repairs_third` |

## Closed and open

Closed:

- The specification, interface, review table (R1 to R11, the second review's C1 to C4
  and I1 to I9 from the review of the first routed layout) and integration notes in
  `doc/`, with the block's clock-domain crossings and the planned size split by unit.
- Full-size RTL of every unit with nine SRAM macros, GEARBOX_BITS = 79, 18 scan
  chains, clock gates and synchronizers behind wrappers. RTL freeze at 469704b after
  four sets of repairs (records `repairs`, `repairs_second`, `repairs_third` and
  `repairs_fourth`).
- The sign-off testbench (12 runs, and the header_drop, extra_units, thirteen repair
  and clear_in_flight runs as a second bench), reference model, latency testbench and
  the four-state netlist check. On 469704b sign-off's lock, design, bench (17 of 17
  items), coverage and mutant checks pass, clear_in_flight fails on the apb_regs
  fault of `tests/faults/faults.txt` (`make faults`), `make repairs` passes and each
  repair run fails on the RTL before its repair (`make repairs-before`), the latency
  testbench gives 12 cycles, `make recovery`, `make multicycle` and `make four-state`
  pass (record `repairs_fourth`).
- Constraints for `func` and `shift` with the grade script and the func mode's path
  exceptions (the lane-count multicycle path, read from the clock tree stage on, with
  its bench assertion `make multicycle` and the fault run `make multicycle-fault`).
- The flow from synthesis to GDS: floorplan with the line store arrangement from the
  data flow (`edges`), scan replacement and stitching, power grid, placement, bypass
  buffers, repair, clock trees with trunks on Metal4 and Metal5, global routing with
  weak clock buffers sized, repair on scaled slow-corner wires and antennas on the
  guides, detailed routing and the route fix stage (`flow/route_fix.sh`: markers,
  nets along macro pin edges and antenna rounds). Run b26 of c955c17 went through all
  of it (record `repairs_third`).
- Rounds on a routed database, each of which has written a clean database on an
  earlier RTL: the ECO stage (e17), the sizing and antenna round (`make eco-size`, z17
  and z22) and the closing round (`make eco-close`, c20); records `closure_third` to
  `closure_sixth` and `repairs`.
- `make handoff RUN=...` builds a hand-off set (GDS, netlist, SPEF for the max,
  nominal and min RC corners, Liberty for three corners and both modes, each written in
  a session of its own, standalone SDC, LEF, grade script, trunk report, notes and
  manifest) and runs its integration check; `make test-handoff` refuses five bad
  copies (`doc/integration.rst`, record `own_checks`).
- The project's own checks are written and each is seen to fail on a bad input: scan
  shift, clock insertion and skew, clock slew, trunk report, floorplan and scan chain
  check, the hand-off check, the mutant proofs, the fault script (`make faults-miss`),
  the route detour count, the cell split by kind, and the targets that sign-off does
  not measure (aging derate, transition limits, TopMetal2 unused, utilization).
- `make ci` (through `.ci/run`) passed on the landing at commit 05ae54d (5,484 s, CI
  report of that landing).

Open (also in `signoff/pending`):

- The layout of the repaired RTL 469704b, run b27, is not finished: its detailed
  route r27 left 119 router violations and 52 antenna nets, and its route fix stage
  (26 markers after its first session) did not end within the session; setup on r27's own extraction is -1.268 ns at 156
  link_clk endpoints (u_packer.word_head and word_select to the FIFO banks' input
  registers, through long wires with bypass and wire buffers, bypass_44 driving 0.42
  pF) and -0.275 ns at 127 pix_clk endpoints. No closing round, sign-off run, view or
  hand-off set of 469704b exists.
- The last finished layout, u26 of c955c17, is not signed off (run s26, SIGNOFF FAIL):
  setup -0.802 ns at 70 endpoints at the slow corner, from the FIFO write words to the
  banks' write data; hold -0.038 ns at the slow corner and -0.018 ns at the fast one;
  219 pins over the slew limit at the slow corner, 19 at the typical and 7 at the fast;
  clock slew 323.94 ps at the typical corner at u_packer.entry_data[1]/CLK (limit 150
  ps); link_clk insertion 2.877 ns and skew 0.866 ns; starting utilization 46.74%. Each
  is worse than the misses stated for c20 (setup -0.060 ns at 1 endpoint, 111 slew
  pins, none at the typical and fast corners, link_clk skew 0.674 ns, hold met). The
  closing round (`make eco-close ECO=6`) was not run on u26.
- The format gate's enable path from lane[1].u_decode.msa_count[2] misses its gating
  check by 0.165 ns at the clock tree stage, which puts 4 skew buffers ahead of the
  gate's clock pin (run b26, link_clk insertion 2.865 ns on placement parasitics).

- An end-only word that finds the unpacker empty is dropped, so the timing generator
  does not see that line end and closes the line by its active length or the next sol.
- The bench's first link reset starts at time 0, so in Verilator the registers behind
  the configuration clock gate hold 0, not their reset values, until the first CTRL
  arrives. The resets run checks a later link reset released while presetn is held;
  the time-0 reset itself is not checked.
- The multicycle path's assertion checks the RTL cycle by cycle; it does not show the
  gate netlist free of a glitch on the format gate's enable at the first edge.
- The kit's extra DRC rules are left out of the working runs (`[decks] extra_rules =
  false`), as a release run leaves them out above 10,000 cells.
- Three mutants survive on 469704b, 13, 20 and 30 (mutant 10 is set aside by the
  check's rule and redrawn). 20 is proved unobservable at the ports and 13 only under
  a stream rule outside which it is observable (`make mutant-proofs`, record
  `mutants`); 30, the gearbox mutant, is proved under the size rule.
- The RTL's known limitations (specification section 17): the back porch can come out
  4 beats short in RGB 10 at exactly 480 Mpix/s after a realignment, a cut shorter
  than 2.1 us is not reached by any run, and a stream that breaks the blanking rule can
  have a frame's first bytes cut with the previous unit size.
- The twelve-cycle latency bound is met with no margin.
- The block is above the 31,000 cells first estimated; the specification states the
  planned size from one synthesis.
- `make signoff` from a clean clone and the release run have not been run, and the
  release and integration notes have not been rewritten since the drop of z22.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files under `$FLOW_HOME`. Nothing of the kit or the flow
is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench, mutant and coverage checks, the latency testbench, `make recovery`, `make multicycle`, the flow through placement with its checks, the four-state netlist run and `signoff run --early` on the placed database |
| `make bench` | sign-off's testbench check alone |
| `make place`, `make cts`, `make grt`, `make route`, `make route-fix`, `make eco-size` | the flow into `build/flow`, stage by stage; with `ECO=0` (the default) the final database is the route fix stage's, with `ECO=4` the sizing and hold round's (`flow/eco_size.tcl`, which also routes again the nets of `flow/drc_nets.txt`) on the route fix stage's, and the route fix stage (`flow/route_fix.sh`, which routes the main route's last markers again, in a new session with guides round the macros where a net shorts to a macro's Metal5 straps, and repairs antennas); `ECO=5` adds the closing round (`make eco-close`: weak clock drivers sized, useful skew if `ECO_CLOSE_SKEW=1`, slew drivers sized, setup sizing and hold, then every net routed again from its guides, or only the changed nets with `ECO_CLOSE_REROUTE=touched`) on the sizing round's database and `ECO=6` the closing round on the route fix stage's (`ECO_CLOSE_SLEW=0` leaves out its slew sizing); the last finished layout u26 and run b27 use `ECO=0`; the sizing round last ran at commit 94aec1a (z22) and the closing round at e0a2d80 (c25, stopped), neither on c955c17 or 469704b; `ECO=1` to `ECO=3` select the ECO chain that made c20 on the RTL of b2bfbf7 (`make eco`, `make eco-size`, `make eco-close`, last run at commits 713f090, 9183dce and 8e6e698), which is outside the default build and CI |
| `make gds views` | final database, GDS and the hand-off views (LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode) |
| `make handoff RUN=z22` | the hand-off set in `build/handoff` (views, GDS, grade script, trunk report, notes and a manifest naming the run and commit), then the integration check on it |
| `make test-handoff` | the integration check run on the built set, which must pass, and on five bad copies of it, each of which it must refuse |
| `make signoff` | everything from a clean checkout, the whole `signoff run` and the project's own scripts |
| `make size-by-unit` | the synthesized cell count split by unit, hierarchy kept |
| `make route-detours`, `make cell-kinds` | detoured nets on the global route, cells added after synthesis by kind on the final database |
| `make latency` | the twelve-cycle latency testbench |
| `make recovery` | the late-line probe at half rate and the header_drop run; passes on 6414e3c and runs in CI |
| `make repairs`, `make repairs-before` | the thirteen repair runs, which must pass (in CI), and the same runs on the RTL before their repairs (the first nine on 4b1c2d7, symbol_rounding and msa_behind_discard on 6414e3c, blank_line_count on f7c297d, status_format on c955c17), each of which must fail |
| `make faults`, `make faults-miss` | each one-line fault of `tests/faults/faults.txt` written into a copy of the RTL, with the bench run named for it, which must fail; and the same script given a run that does not catch its fault, where it must fail (both outside CI: each builds the bench again, about 21 minutes) |
| `make multicycle`, `make multicycle-fault` | the bench assertion of the multicycle path from the lane-count register (in CI), and the same check on a faulty copy of msa_capture, which must fail |
| `make mutant-proofs` | formal proofs of the surviving mutants, each with a bad input that must fail |

`build/` is a plain folder in a fresh checkout; every result is rebuilt from the
committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `edp_unpacker` |
| `tb/` | sign-off testbench and DisplayPort source model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | directed cases, latency testbench, four-state, scan shift, clock and view tests |
| `constraints/` | SDC for the modes `func` and `shift`, the func mode's path exceptions and the grade script |
| `flow/` | one Tcl script per stage, with the GDS stream and the views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | runs table, run records and the layout picture |
