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

![Routed layout, run z17](runs/route.png)

The picture is z17's final database drawn by `flow/layout_image.py` (the final stage's
image, copied into `runs/`).

**Status: not signed off.** RTL freeze is declared again at commit b2bfbf7, for the
review findings I1 (a FIFO overflow that drops a frame's header pair) and I2
(realignment after an overflow or a slow frame without a reset), record `recovery`; it
follows the freeze at 728159d and the change of 427e3ca, and the outline is unchanged.

The layout of this drop is run z17: the sizing and antenna round on the routed wires
(`make eco-size`, commit 9183dce, records `closure_fourth` and `closure_fifth`) on run
e17, which is the routed layout r13 (routing stage of commit 7e5089a on b13's global
route) repaired by the ECO stage of commits b874171 and 713f090 (record
`closure_third`). The whole sign-off run on z17 (x17, recorded in `runs/signoff.csv`)
says SIGNOFF OPEN: 27 checks pass, among them routing (0 violations), antenna (0
nets), DRC (0 markers), LVS, clocks, crossings, equivalence, gate-level simulation,
power (68.18 mW) and IR drop, and only slack (setup -0.400 ns at 17 endpoints, hold
met by +0.051 ns) and electrical (111 slew pins at the slow corner) stay open under
their rows in `signoff/pending`. The first whole run on z17 (w17) had said SIGNOFF
FAIL only because the pending row of the antenna check, written for e17, was still
listed after the check had come to pass; the row was removed before x17. The
views and the project's checks were made at commit 9183dce, and the hand-off set
(`make handoff RUN=z17`) at commit af67b10; the clock checks and scan shift pass, and
the trunk report and the data slew target do not. The layout figures come from runs
z17, w17 and x17 unless a row names another run; runs and their commits are listed in `runs/index.rst`.

Run z18, the same round with buffers for the slew nets that sizing cannot fix and
the trunks routed from the main route's guides (record `closure_fifth`), did not
converge in its route and gave no layout (section Closed and open).

No release is signed off; the hand-off set of z17 is an engineering drop, described in
`doc/release_notes.rst`. A rebuild of every result from the committed files is `make
signoff` (section Use); from a clean checkout it routes the block twice and then the
sizing round's nets (about 7.3 hours of stage time at 12 to 14 threads, most of it in
the detailed routes) and has not been run at this commit. The testbench figures come from RTL b2bfbf7 with the testbench
of commit 957938f. CI of commit 87b1608 passes in a fresh clone with an empty HOME (6
passed, 0 failed, 23 min).

## Targets

Each row names its run, and the run table in `runs/index.rst` gives the flow state of
each run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification and the header_drop and extra_units runs | all pass | all pass | `make bench` (sign-off bench check) and `make recovery` on b2bfbf7; extra_units in the sign-off mutants check with the testbench of 957938f |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload`, `make latency` on b2bfbf7 |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst over 96,000 units | `make latency` on b2bfbf7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (26 of 30 by the runs of design.json alone); survivors 10, 13 and 20 of the draw on b2bfbf7, 4 caught by the extra_units run; 10 is proved unobservable in func in two parts (FIFO read side and unpacker, the composition argued in the record), 20 (earlier 18) at the ports, 13 (earlier 12) under a stated condition (record `mutants`) | sign-off mutants check in run s13 and in CI of d77b48b; `make mutant-proofs` |
| Coverage, lines and branches | 90% | 98.9% lines, 98.2% branches | sign-off coverage check on b2bfbf7 |
| Setup, slow corner, after the clock tree | slack at least 0 | link_clk -0.286 ns (3 endpoints), pix_clk +0.256 ns, pclk +4.552 ns | run b13, placement parasitics |
| Hold, both corners, after the clock tree | slack at least 0 | met: +0.038 ns at worst (link_clk, fast corner) | run b13, placement parasitics |
| Setup after global routing | slack at least 0 | link_clk -0.902 ns (top-level header registers), pix_clk -0.721 ns (line store); 201 pins over the 0.6 ns slew limit, 78 detoured nets (b6 on the column: -1.762 and -1.669 ns, 859 pins, 388 nets) | run b13, global-route parasitics |
| Setup and hold after detailed routing | slack at least 0 | setup -0.400 ns at the slow corner in func (lane[3].u_decode.lane_used to header1[61] through 41 cells, 17 of 16,244 endpoints, -3.11 ns in all), +2.460 ns at the typical corner; hold met, +0.051 ns at the fast corner, +0.139 ns at the slow one; shift meets both. e17 before the round: -0.664 ns at 135 endpoints; r13 before the ECO: -1.278 ns at 387 | run z17, sign-off's slack check (run w17); runs s17, s13 |
| Slew and capacitance after routing | Liberty and SDC limits | 111 pins over the 0.6 ns slew limit at the slow corner (0.780 ns at worst, _62415_/A_N), none at the typical and fast corners; no pin over a capacitance limit (e17: 928 at the slow corner, r13: 2,036) | run z17, sign-off's electrical check (run w17) |
| Detailed routing | no violation | sign-off's routing check: 0 violations (5.870 m of wire, 645,543 vias); the router's count 0 after iteration 11 of the sizing round's route and after its antenna round; 0 nets over the antenna ratio (sign-off's antenna check; e17: 41, r13: 57) | run z17, sign-off's routing and antenna checks (run w17) |
| Starting utilization, 2:1 outline | 46% | 46.27% on the frozen 333 rows, core 2517.60 x 1258.74 um, die 2537.76 x 1281.42 um (3,251,936 um2 against the locked goal of at most 3,252,000 um2) | floorplan report of run b13 |
| Cell count | planned size from one synthesis (specification section 1) | 53,859 after synthesis (58,482 with the hierarchy kept); on the final layout 24,983 cells added after synthesis (14,982 repair, 3,651 clock buffers, 335 clock gates, 2,483 ties, 1,287 bypass, 736 hold buffers, 706 diodes, 404 port and 399 macro output buffers) and 2,045 resized | run z17, `make size-by-unit`, `make cell-kinds`, sign-off run w17 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | met on the final layout: link_clk 2.465 / 0.566 ns, pix_clk 2.048 / 0.360 ns at the slow corner with max RC; link_clk 1.009 / 0.185 ns, pix_clk 0.856 / 0.134 ns at the fast corner with min RC (r6: link_clk 4.391 / 2.196 ns) | run z17, `make clock-checks` with the views' max and min SPEF |
| Clock slew at most 0.3 ns | every clock-tree pin | met: link_clk 0.223 ns at clock_delay64744/A (slow corner with max RC), pix_clk 0.170 ns, pclk 0.106 ns; 0.103 ns at worst at the fast corner; sign-off's clocks check passes | run z17, `scripts/clock_slew.tcl` with the views' max and min SPEF; run w17 |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | 128 trunk segments on Metal4 (62) and Metal5 (66) at 0.40 um, pin access aside; 8 breaks on 3 trunk nets, Metal2 and Metal3 runs of up to 47.52 um on link_clk_trunk_n9_net, which the sizing round's route laid on the ECO stage's trunk guides as e17's route did; r13 had 7 short breaks next to pins, r6 474 segments on Metal2 and Metal3 | run z17, `scripts/clock_trunk_report.tcl` |
| Global routing | no overflow | 0 in the ECO stage's global route of the whole block (77,821 nets), from which e17 was routed; b13's global route before r13 left 1 (northern FIFO pair) with 130 um FIFO channels, 264 at 110 um, 25 at 150 um; on RTL 427e3ca 13 (edges) against 291 (column) | run e17 (stage log), runs b13, b12, b14, b9, b6 |
| Scan chains | at most 500 flops, one domain, no end on a synchronizer stage | 18 chains, 7,634 flops; floorplan check passes | run b12 |
| Clock-domain crossings and netlist structure | sign-off crossings and structure | both pass on z17 | run w17 |
| No control output unknown after reset | none | none (2,406 pixel cycles) | `make four-state` on the synthesized netlist of b2bfbf7 |
| Targets sign-off does not measure | aging derate, transition limits, TopMetal2 unused, utilization | all pass but the data slew (0.783 ns at the slow corner with max RC, _62415_/A_N); final utilization 61.24% | run z17, `make check-targets` |
| Scan shift through every chain | every chain | 18 chains, 7,634 flops, 517 shift cycles, pass on the final netlist; fails on a cut chain and a held flop | run z17, `make scan-shift scan-shift-fault` |
| Static IR drop | at most 3% per rail | 0.38% (4.54 mV) on VDD, 0.35% on VSS | run z17, sign-off's ir check (run w17) |
| Power on the workload | reported | 68.18 mW (typical corner, workload run; clock 22.38 mW, macros 9.90 mW) | run z17, sign-off's power check (run w17) |
| DRC and LVS | clean | DRC: 0 markers of the kit's deck (extra rules left out above 10,000 cells, density not checked); LVS clean | run z17, sign-off's drc and lvs checks (run w17) |
| Whole sign-off run | SIGNOFF PASS | OPEN: 27 checks pass; slack (-0.400 ns) and electrical (111 pins) open under their pending rows; no check fails (w17 before it failed antenna on its stale pending row alone) | run x17 on run z17, records `closure_fourth` and `closure_fifth` |

## Closed and open

Closed:

- The specification, interface, review table (R1 to R11, the second review's C1 to C4
  and I1 to I9 from the review of the first routed layout) and integration notes in
  `doc/`, with the block's clock-domain crossings and the planned size split by unit.
- Full-size RTL of every unit with nine SRAM macros, GEARBOX_BITS = 79, 18 scan
  chains, clock gates and synchronizers behind wrappers. RTL freeze at b2bfbf7 for the
  review findings I1 and I2, after the freeze at 728159d and the change of 427e3ca.
- The sign-off testbench (12 runs and the header_drop and extra_units runs, all pass), reference model, latency testbench and
  the four-state netlist check. Sign-off's lock, design, bench, coverage and mutant
  checks pass; coverage runs in CI from the freeze on. The errors run now bounds the
  line start errors, which catches the last control mutant (record `mutants`).
- Constraints for `func` and `shift` with the grade script, and the flow through
  synthesis, floorplan, scan replacement and stitching, power grid, placement, bypass
  buffers, repair, clock trees and global routing. On run b6 the clock tree stage
  meets setup, hold and the clock insertion and skew limits with no skew buffer, and
  global routing keeps the trunk rule.
- The line store arrangement from the data flow (`edges`, review finding I3) with a
  fixed buffer at every SRAM output (I7), judged at global route against the column:
  overflow 13 against 257, detoured nets 79 against 382 (runs b9 and g11, RTL 427e3ca,
  record `floorplan_data_flow`). The global routing stage routes only the trunk nets
  as clock nets, on Metal4 and Metal5 (I5), and repairs antennas on the guides (I4),
  258 nets to 0 in 229 s on trial g11; the routing stage only checks them.
- The frozen RTL routed without a router violation (run r13, 8 iterations, 106 minutes
  at 12 threads) and streamed to GDS. The whole `signoff run` on it (s13) passes 22
  checks in both modes, among them routing, DRC, LVS, clocks, crossings, structure,
  equivalence, gate-level simulation, macros, grid, placement, constraints, power
  (67.47 mW) and IR drop (0.38%). Clock insertion and skew meet their targets, 153 of
  the trunk segments lie on Metal4 and Metal5 at double width, and the scan shift
  passes through all 18 chains (record `closure_second`). The earlier layout r6 (RTL
  427e3ca) and its sign-off run s6 are in record `routing_third`.
- The ECO stage (record `closure_third`) writes a clean database: run e17 routed to no
  router violation from one global route of the whole block without overflow, and its
  whole sign-off run s17 passes 26 checks, routing, DRC, LVS, clocks, crossings,
  equivalence, gate-level simulation, power (68.14 mW) and IR drop among them. On e17
  the clock insertion, skew and slew targets are met (`make clock-checks`).
- The sizing and antenna round on the routed wires (`make eco-size`, records
  `closure_fourth` and `closure_fifth`) writes a clean database: run z17 routed e17's
  sizing to no router violation and no net over the antenna ratio, and its whole
  sign-off run x17 says SIGNOFF OPEN with 27 checks passed, antenna among them (e17:
  41 nets). Setup on z17
  is -0.400 ns at 17 endpoints (e17: -0.664 ns at 135) and 111 pins are over the
  slew limit (e17: 928).
- `make handoff RUN=z17` builds the hand-off set of run z17 (GDS, netlist, SPEF for
  the max, nominal and min RC corners, Liberty for three corners and both modes, each
  written in a session of its own, standalone SDC, LEF, grade script, trunk report,
  notes and manifest), and its integration check passes: the LEF and each Liberty view
  link in a one-instance top with all 430 ports (`doc/integration.rst`, record
  `own_checks`). `make test-handoff` refuses its five bad copies.
- `make ci` (through `.ci/run`) passes in a fresh clone of commit 87b1608 with an
  empty HOME: 6 passed, 0 failed, in 23 minutes (and of 751b188 in 25 minutes).
- The project's own checks are written and each is seen to fail on a bad input: scan
  shift, clock insertion and skew, clock slew, trunk report, floorplan and scan chain
  check, the hand-off check, the mutant proofs, the route detour count, the cell split
  by kind, and the targets that sign-off does not measure (aging derate, transition
  limits, TopMetal2 unused, utilization).

Open (also in `signoff/pending`):

- On the final layout z17 (run w17): setup at the slow corner misses by 0.400 ns at
  17 endpoints, the worst from lane[3].u_decode.lane_used to the header registers
  through 41 cells (18 of them buffers) with the capture clock 0.31 ns ahead of the
  launch clock; 111 pins are over the 0.6 ns slew limit at the slow corner, 101 of
  them on the nets whose drivers had no larger size of their family before the route; the trunk report
  fails on 8 breaks on 3 trunk nets (Metal2 and Metal3 runs of up to 47.52 um on
  link_clk_trunk_n9_net, laid on the ECO stage's trunk guides). Hold is met by +0.051
  ns at the fast corner.
- Run z18 (record `closure_fifth`, script on branch `z18`, commit f2a0a31, not
  merged) adds buffers from repair_design for the slew nets that sizing leaves and
  routes the trunks from the main route's guides. Its first four starts stopped before
  or in their route, each cause fixed in the stage; the fifth routed about 11,500 nets
  again among the kept wires and was stopped after iteration 3 with 16,087 violations
  (z17: 1,644), most of them on Metal2 in the packer's region. It gave no layout.
- The worst setup paths start at a register of the lane count from CTRL, from which
  the header registers take no value for many cycles after a change (edp_unpacker
  interface, section 6.1); a multicycle path with a testbench assertion would answer
  them at their cause, but changes the SDC and so needs a whole new flow run. Found by
  reading, not tried.
- The hand-off set of z17 and the integration notes are an engineering drop of a
  layout that is not signed off; a few figures of the notes (Liberty clock arcs, strap
  positions, the derate comparison) are still those of earlier sets, each with its run
  named. `make signoff` from a clean clone and the release run have not been run.
- The kit's extra DRC rules are left out of the working runs (`[decks] extra_rules =
  false`), as a release run leaves them out above 10,000 cells.
- Three mutants of the draw on b2bfbf7 survive (10, 13 and 20; 13 and 20 are
  survivors 12 and 18 of the draw on 427e3ca). 20 (earlier 18) is proved
  unobservable at the ports, 10 is proved unobservable in func in two parts whose
  composition is argued, not proved by a tool, and 13 (earlier 12) only under a
  stream rule outside which it is observable. The check counts 10 as a survivor when
  its own analysis of it does not finish, as on a loaded machine; otherwise it sets 10
  aside and draws 30 in its place, the gearbox mutant proved under the size rule, as in
  sign-off runs s17 and w17 (survivors 13, 20 and 30). Survivor 4 is caught
  by the extra_units run (record `mutants`).
- The RTL's known limitations (specification section 17): the back porch can come out
  3 beats short in RGB 10 at exactly 480 Mpix/s after a realignment, a cut shorter
  than 2.1 us is not reached by any run, and a stream that breaks the blanking rule can
  have a frame's first bytes cut with the previous unit size.
- The twelve-cycle latency bound is met with no margin.
- The block is above the 31,000 cells first estimated; the specification states the
  planned size from one synthesis (53,859 cells).

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files under `$FLOW_HOME`. Nothing of the kit or the flow
is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench, mutant and coverage checks, the latency testbench, `make recovery`, the flow through placement with its checks, the four-state netlist run and `signoff run --early` on the placed database |
| `make bench` | sign-off's testbench check alone |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco-size` | the flow into `build/flow`, stage by stage; the final database comes from the sizing and antenna round (`ECO=2`, the default, layout of run z17), from the ECO stage with `ECO=1` (run e17) or from the routed database with `ECO=0` |
| `make gds views` | final database, GDS and the hand-off views (LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode) |
| `make handoff RUN=z17` | the hand-off set in `build/handoff` (views, GDS, grade script, trunk report, notes and a manifest naming the run and commit), then the integration check on it |
| `make test-handoff` | the integration check run on the built set, which must pass, and on five bad copies of it, each of which it must refuse |
| `make signoff` | everything from a clean checkout, the whole `signoff run` and the project's own scripts |
| `make size-by-unit` | the synthesized cell count split by unit, hierarchy kept |
| `make route-detours`, `make cell-kinds` | detoured nets on the global route, cells added after synthesis by kind on the final database |
| `make latency` | the twelve-cycle latency testbench |
| `make recovery` | the late-line probe at half rate and the header_drop run; passes on b2bfbf7 and runs in CI |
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
| `constraints/` | SDC for the modes `func` and `shift`, and the grade script |
| `flow/` | one Tcl script per stage, with the GDS stream and the views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | runs table, run records and the layout picture |
