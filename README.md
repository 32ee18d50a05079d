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

![Routed layout, run r6](runs/route.png)

**Status: not signed off.** RTL freeze is declared again at commit b2bfbf7, for the
review findings I1 (a FIFO overflow that drops a frame's header pair) and I2
(realignment after an overflow or a slow frame without a reset), record `recovery`; it
follows the freeze at 728159d and the change of 427e3ca, and the outline is unchanged.
The frozen RTL runs on the new line store arrangement (`edges`, record
`floorplan_data_flow`) through global routing (run b12, flow of commit 436f608, record
`closure_first`): the global route leaves 264 overflow in the southern FIFO pair's
channel, so detailed routing was not started. With the FIFO channels at 130 um in place of 110 um (run b13) the overflow falls to 1 and setup at global route to -0.902 ns (link_clk) and -0.721 ns (pix_clk); that channel height is the default from this session's last commit, and b13's databases are the official build's, from which detailed routing starts next. A probe of the routing stage on it (d13, stopped in iteration 2) counted 33,063 and 24,424 router violations in iterations 0 and 1, against r6's 52,900 and 28,178. The last routed and
signed-off layout is still run r6 (RTL 427e3ca, column arrangement, sign-off run s6,
record `routing_third`), which misses routing, DRC, LVS, slack, clocks and electrical;
those rows of the table and of `signoff/pending` keep r6's figures until the frozen RTL
is routed. Each row names its run; runs and their commits are listed in
`runs/index.rst`. The testbench figures come from RTL b2bfbf7 with the testbench of
commit 4c8b954. CI of commit 7653068 passes in a fresh clone with an empty HOME (6
passed, 0 failed, 29 min).

## Targets

Each row names its run, and the run table in `runs/index.rst` gives the flow state of
each run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification and the header_drop and extra_units runs | all pass | all pass | `make bench` (sign-off bench check) and `make recovery` on b2bfbf7; extra_units in the sign-off mutants check with the testbench of 957938f |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload`, `make latency` on b2bfbf7 |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst over 96,000 units | `make latency` on b2bfbf7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (26 of 30 by the runs of design.json alone); survivors 10, 13 and 20 of the draw on b2bfbf7, 4 now caught by the extra_units run; 10 was set aside in the earlier run, with 30 drawn in its place, and stays a survivor when the check's analysis of it does not finish; 13 and 20 are survivors 12 and 18 of the draw on 427e3ca, 18 (now 20) is proved unobservable at the ports, 12 (now 13) and 30 under stated conditions (record `mutants`) | sign-off mutants check on b2bfbf7 with the testbench of 957938f; `make mutant-proofs` on 4f39c61 |
| Coverage, lines and branches | 90% | 98.9% lines, 98.2% branches | sign-off coverage check on b2bfbf7 |
| Setup, slow corner, after the clock tree | slack at least 0 | link_clk -0.286 ns (3 endpoints), pix_clk +0.256 ns, pclk +4.552 ns | run b13, placement parasitics |
| Hold, both corners, after the clock tree | slack at least 0 | met: +0.038 ns at worst (link_clk, fast corner) | run b13, placement parasitics |
| Setup after global routing | slack at least 0 | link_clk -0.902 ns (top-level header registers), pix_clk -0.721 ns (line store); 201 pins over the 0.6 ns slew limit, 78 detoured nets (b6 on the column: -1.762 and -1.669 ns, 859 pins, 388 nets) | run b13, global-route parasitics |
| Setup and hold after detailed routing | slack at least 0 | setup -5.418 ns at the slow corner (u_packer, 1,389 of 16,221 endpoints), -0.806 ns at the typical one; hold -1.602 ns slow, -0.628 ns fast (u_packer's scan inputs); removal -0.217 ns (3 endpoints) | run r6, sign-off's slack check (run s6) |
| Slew and capacitance after routing | Liberty and SDC limits | 3,593 pins over the slew limit (3.174 ns at worst), 42 over the capacitance limit, slow corner | run r6, sign-off's electrical check (run s6) |
| Detailed routing | no violation | sign-off's routing check: 645 rule violations (Metal5 and Metal4 shorts 412), 283 shorts; the router's count 420 after the main route, 2,586 after the antenna rounds; antenna rule met (0 nets) | run r6, sign-off's routing and antenna checks (run s6) |
| Starting utilization, 2:1 outline | 46% | 46.27% on the frozen 333 rows, core 2517.60 x 1258.74 um, die 2537.76 x 1281.42 um (3,251,936 um2 against the locked goal of at most 3,252,000 um2) | floorplan report of run b13 |
| Cell count | planned size from one synthesis (specification section 1) | 53,859 after synthesis (58,482 with the hierarchy kept); 77,453 at global route, of which 23,596 added after synthesis (13,949 repair, 3,752 clock, 2,483 ties, 1,188 bypass, 705 hold buffers) | run b12, `make size-by-unit`, `make cell-kinds` |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | routed: link_clk 4.391 / 2.196 ns (over, latest at u_packer.g_entry[14]), pix_clk 2.395 / 0.557 ns (met), slow corner with max RC; link_clk skew 0.863 ns at the fast corner with min RC; after the tree: link_clk 2.406 / 0.274 ns, pix_clk 2.088 / 0.195 ns (run b13, placement parasitics) | run r6, `make clock-checks` with the views' max and min SPEF |
| Clock slew at most 0.3 ns | every clock-tree pin | link_clk 1.921 ns at a clock delay cell, pix_clk 0.475 ns, pclk 0.167 ns (slow corner with max RC; 46 lines over); sign-off's own clock slew limit passes (70.8 ps) | run r6, `scripts/clock_slew.tcl` with the views' max and min SPEF |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | routed (r6): 474 trunk segments on Metal2 and Metal3, as the routing stages gave clock nets Metal2 to Metal5; from commit fda6ba9 only the trunk nets route as clock nets, and b13's trunk guides lie on Metal4 and Metal5 apart from pin access (not yet routed) | run r6, `scripts/clock_trunk_report.tcl`; run b13's guides |
| Global routing | no overflow | 1 (northern FIFO pair) with 130 um FIFO channels; 264 at 110 um (southern pair's channel), 25 at 150 um; on RTL 427e3ca 13 (edges) against 291 (column) | runs b13, b12, b14, b9, b6 |
| Scan chains | at most 500 flops, one domain, no end on a synchronizer stage | 18 chains, 7,634 flops; floorplan check passes | run b12 |
| Clock-domain crossings and netlist structure | sign-off crossings and structure | crossings pass on b12's placement (10 of 10 items); structure passes on r6 (run s6) | sign-off, `--only crossings` on a copy of the configuration that reads 4_place.odb |
| No control output unknown after reset | none | none (2,406 pixel cycles) | `make four-state` on the synthesized netlist of b2bfbf7 |
| Targets sign-off does not measure | aging derate, transition limits, TopMetal2 unused, utilization | all pass but the data slew (3.177 ns at the slow corner with max RC); final utilization 60.34% | run r6, `make check-targets` |
| Scan shift through every chain | every chain | 18 chains, 7,598 flops, 513 shift cycles, pass on the final netlist; fails on a cut chain and a held flop | run r6, `make scan-shift scan-shift-fault` |
| Static IR drop | at most 3% per rail | 0.59% (7.1 mV) on VDD, 0.57% on VSS | run r6, sign-off's ir check (run s6) |
| Power on the workload | reported | 71.96 mW (typical corner, workload run) | run r6, sign-off's power check (run s6) |
| DRC and LVS | clean | 59 DRC markers of the kit's deck (M2.b 32, M4.b 11; extra rules left out); LVS 39 shorts (one VDD to VSS), opens, ports and devices clean | run r6, sign-off's drc and lvs checks (run s6) |
| Whole sign-off run | SIGNOFF PASS | FAIL: 22 checks pass; routing, drc, lvs, slack, clocks and electrical open; antenna failed only on its stale pending row (no net over the ratio), which is removed | run s6 on run r6, record `routing_third` |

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
- A routed, streamed layout of the earlier RTL and floorplan (run r6) with its final
  database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC, judged by a whole
  `signoff run` in both modes (run s6). On it the antenna rule, IR drop (0.59%),
  structure, crossings, equivalence, gate-level simulation, macros, grid, placement,
  constraints and power pass, and the scan shift passes through all 18 chains.
- `make handoff RUN=r6` builds the hand-off set of run r6 (GDS, netlist, SPEF for the
  max, nominal and min RC corners, Liberty for three corners and both modes, standalone
  SDC, LEF, grade script, trunk report, notes and manifest), and its integration check
  passes: the LEF and each Liberty view link in a one-instance top with all 430 ports
  (`doc/integration.rst`, record `own_checks`).
- `make ci` (through `.ci/run`) passes in a fresh clone of commit 7653068 with an
  empty HOME: 6 passed, 0 failed, in 29 minutes.
- The project's own checks are written and each is seen to fail on a bad input: scan
  shift, clock insertion and skew, clock slew, trunk report, floorplan and scan chain
  check, the hand-off check, the mutant proofs, the route detour count, the cell split
  by kind, and the targets that sign-off does not measure (aging derate, transition
  limits, TopMetal2 unused, utilization).

Open (also in `signoff/pending`):

- The frozen RTL is not yet routed. Its global route on the `edges` arrangement (run
  b12) leaves 264 overflow in the southern FIFO pair's channel and at its pin edges,
  where b9 on the earlier RTL had 11 of its 13 (record `closure_first`). At 130 um
  (run b13) one overflow is left, at the northern pair; 150 um gave 25 (run b14) and
  50 congestion iterations 293 (run g12). Setup with global-route parasitics is
  -0.902 ns on b13, at top-level header registers and the line store.
- The last routed layout, run r6 (RTL 427e3ca, column arrangement), misses routing
  (645 rule violations, 283 shorts), DRC (59 markers), LVS (39 shorts, one of them VDD
  to VSS), slack (setup -5.418 ns, hold -1.602 ns, removal -0.217 ns at the slow
  corner), clocks (link_clk port skew 1.877 ns) and electrical (3,593 slew pins), each
  in `signoff/pending` (record `routing_third`). Their causes, the second line store
  bank's pin edge, the antenna rounds after detailed routing, the trunk nets routed as
  ordinary clock nets and a clock net detoured round a full FIFO channel mouth (review
  findings I3 to I6), are changed in the flow from commits fda6ba9 and 149988d on and
  are judged so far at global route only (record `closure_first`).
- The ECO stage has not yet given a database: run e6 stopped in the incremental
  global route (GRT-0183), and run e7, with the trunk held out of the repair, was
  still in its detailed route's first iteration when the session landed, with
  DRT-1010 (non-orthogonal wire) logged on 11 nets beside the FIFO macros.
- The kit's extra DRC rules are left out of the working runs (`[decks] extra_rules =
  false`), as a release run leaves them out above 10,000 cells.
- Three mutants of the draw on b2bfbf7 survive (10, 13 and 20; 13 and 20 are
  survivors 12 and 18 of the draw on 427e3ca). 20 (earlier 18) is proved
  unobservable at the ports and 13 (earlier 12) only under a stream rule outside
  which it is observable. 10 is not yet studied: the check set it aside in an earlier
  run and drew 30 in its place, which is proved only at the gearbox under the
  blanking rule. Survivor 4 is caught by the extra_units run (record `mutants`).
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
| `make place`, `make cts`, `make grt`, `make route` | the flow into `build/flow`, stage by stage; `make final ECO=1` takes the ECO stage's repair |
| `make gds views` | final database, GDS and the hand-off views (LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode) |
| `make handoff RUN=r6` | the hand-off set in `build/handoff` (views, GDS, grade script, trunk report, notes and a manifest naming the run and commit), then the integration check on it |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records and the layout picture |
