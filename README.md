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

![Routed layout, run r3](runs/route.png)

**Status: not signed off.** No routed layout of the current RTL and floorplan exists.
The routed layout shown, its whole `signoff run` and the own checks on it are those of
run r3 (first floorplan, RTL 728159d, commit 3b4fdb6), which fail on routing, antenna,
DRC, LVS, slack, clocks and electrical. Since then the line store channels are 301.8 um
high, the lanes' size clock gates take their enable from a register (commit 427e3ca,
the one RTL change after freeze, for the reason in runs p11 and r3) and the FIFO
channels are 110 um high (commit 5039b63). The clock tree stage now needs no skew
buffer and meets setup, hold and the clock insertion and skew limits, and global
routing ends at 291 overflow against 2,294 on the first floorplan (run b6). Detailed
routing of the previous floorplan (run r5, 70 um FIFO channels) came down to 285
violations by its fourteenth iteration and was stopped without a database, so that
the session could land (record `routing_second`). RTL freeze is declared at commit
728159d, with the change of 427e3ca since; the outline is unchanged. Each row of the
table names its run and commit: b6 is commit 5039b63's flow, p15 commit 444343c's,
and r3 commit 3b4fdb6's. The testbench figures come from commit 0eb4560.

## Targets

Each row names its run, and the run table in `runs/index.rst` gives the flow state of
each run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification | all pass | all pass | `make bench` (sign-off bench check) on 427e3ca |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload`, `make latency` |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst over 96,000 units | `make latency` on 427e3ca |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20; survivors 12, 18, 20 and 30 are argued unobservable in record `mutants`, not proved | sign-off mutants check, testbench of 0eb4560 |
| Coverage, lines and branches | 90% | 98.9% lines, 98.2% branches | sign-off coverage check on 427e3ca |
| Setup, slow corner, after the clock tree | slack at least 0 | met: link_clk +0.214 ns, pix_clk +0.263 ns, pclk +4.947 ns | run b6, placement parasitics |
| Hold, both corners, after the clock tree | slack at least 0 | met: +0.030 ns at worst (link_clk, fast corner); run p15 missed one removal check by 0.037 ns | run b6, placement parasitics |
| Setup after global routing | slack at least 0 | link_clk -1.762 ns, pix_clk -1.669 ns; 865 pins over the 0.6 ns slew limit, 381 detoured nets | run b6, global-route parasitics |
| Setup and hold after detailed routing | slack at least 0 | setup -2.476 ns link_clk, -8.643 ns pix_clk at the slow corner (1,070 endpoints); hold -0.047 ns at the fast corner (13 endpoints); recovery -0.684 ns | run r3 (first floorplan), sign-off's timing check |
| Slew and capacitance after routing | Liberty and SDC limits | 3,807 pins over the slew limit (6.96 ns at worst), 60 over the capacitance limit, slow corner | run r3, sign-off's electrical check |
| Detailed routing | no violation | 10,936 (Metal2 and Metal5 shorts most), 236 antenna nets; run r5 (70 um FIFO channels) stopped at 285 in iteration 14 | runs r3, r5 |
| Starting utilization, 2:1 outline | 46% | 46.19%, core 2517.60 x 1258.74 um, die 2537.76 x 1281.42 um | floorplan report of run b6 |
| Cell count | about 31,000 planned | 53,668 after synthesis; 77,906 with scan, repair, bypass and clock buffers after the clock tree | run b6 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | after the tree: link_clk 2.480 / 0.336 ns, pix_clk 2.161 / 0.348 ns (met, slow corner, placement parasitics); routed: link_clk 2.793 / 0.665 ns (over, run r3) | run b6 clock stage report; run r3 `make clock-checks` |
| Clock slew at most 0.3 ns | every clock-tree pin | link_clk 0.260 ns, pclk 0.131 ns; pix_clk 0.522 ns at its trunk (over) | run r3, `scripts/clock_slew.tcl` with the flow's SPEF |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | 291 segments or nets at single width on run r3, whose flow took the rule off before global routing; the rule is now kept through global routing (20 nets, run p13), not yet routed | run r3, `scripts/clock_trunk_report.tcl` |
| Global routing | no overflow | 291 (Metal4 260), 186 of it at the second line store bank's pin edge, against 2,294 on the first floorplan | runs b6, p11 |
| Scan chains | at most 500 flops, one domain, no end on a synchronizer's first stage | 18 chains, 7,598 flops, at most 449 a chain; floorplan check passes | run p11 |
| Clock-domain crossings and netlist structure | sign-off crossings and structure | pass on p11's clock tree database | sign-off, `--only structure,crossings` |
| No control output unknown after reset | none | none (2,406 pixel cycles) | `make four-state` on the synthesized netlist of 427e3ca |
| Targets sign-off does not measure | aging derate, transition limits, TopMetal2 unused, utilization | all pass but the data slew (6.223 ns at the slow corner) | run r3, `make check-targets` |
| Scan shift through every chain | every chain | 18 chains, 7,598 flops, 513 shift cycles, pass on the final netlist | run r3, `make scan-shift` |
| Static IR drop | at most 3% per rail | 0.55% (6.6 mV) at worst | run r3, sign-off's ir check |
| Power on the workload | reported | 71.5 mW (clock 23.9 mW, macros 10.0 mW) | run r3, sign-off's power check |
| DRC and LVS | clean | 1,281 DRC markers of the kit's deck (extra rules left out); LVS 151 shorts, opens, ports and devices clean | run r3, sign-off's drc and lvs checks |
| Whole sign-off run | SIGNOFF PASS | FAIL: 22 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical fail | run r3, record `signoff_first` |

## Closed and open

Closed:

- The specification, interface, review table (R1 to R11 and the second review's C1 to
  C4) and integration notes in `doc/`, with the block's clock-domain crossings.
- Full-size RTL of every unit with nine SRAM macros, GEARBOX_BITS = 79, 18 scan
  chains, clock gates and synchronizers behind wrappers. RTL freeze at 728159d, with
  one change since (427e3ca: the size gates' enable from a register).
- The sign-off testbench (12 runs, all pass), reference model, latency testbench and
  the four-state netlist check. Sign-off's lock, design, bench, coverage and mutant
  checks pass; coverage runs in CI from the freeze on. The errors run now bounds the
  line start errors, which catches the last control mutant (record `mutants`).
- Constraints for `func` and `shift` with the grade script, and the flow through
  synthesis, floorplan, scan replacement and stitching, power grid, placement, bypass
  buffers, repair, clock trees and global routing. On run b6 the clock tree stage
  meets setup, hold and the clock insertion and skew limits with no skew buffer, and
  global routing keeps the trunk rule.
- `make ci` (through `.ci/run`) passes in a fresh clone of commit 5039b63 with an
  empty HOME: 5 passed, 0 failed, in 18 minutes.
- The project's own checks are written and each is seen to fail on a bad input: scan
  shift, clock insertion and skew, clock slew, trunk report, floorplan and scan chain
  check, and the targets that sign-off does not measure (aging derate, transition
  limits, TopMetal2 unused, utilization).

Open (also in `signoff/pending`):

- The current commit has not yet been routed in detail. Its global route leaves 291
  overflow, 186 of it at the second line store bank's pin edge, where nets from the
  gap west of the bank cross it on Metal5 and drop through its pin edge. 381 nets
  run over 2.5 times their half-perimeter, and setup with global-route parasitics
  is -1.762 ns with 865 slew pins over the limit (run b6). Detailed routing of the
  previous floorplan stalled near 300 violations at the northern FIFO pair and that
  pin edge (run r5), so the pin edge is the next floorplan work, judged at global
  route.
- The whole `signoff run` on run r3 (first floorplan) fails routing, antenna, drc,
  lvs, slack, clocks and electrical, each with its figure in `signoff/pending` (record
  `signoff_first`).
- The ECO stage (`flow/eco.tcl`, `make final ECO=1`) is written and has not run.
- The kit's extra DRC rules are left out of the working runs (`[decks] extra_rules =
  false`), as a release run leaves them out above 10,000 cells.
- After a FIFO overflow the output may stay behind its line events until a pixel
  reset (specification, known limitations).
- After a slow frame whose units are still in the FIFO when the next frame's line 0
  opens, every later line opens one line event late until a pixel reset. `make
  recovery` sends the errors run's slow frame in 64-pixel lines of 256-pixel periods
  at half its stated rate and fails on the current RTL (9 of 9 frames late). The
  specification's line 0 and realignment rules allow it (known limitations). The
  probe runs among `make signoff`'s own checks, not in CI.
- Four mutants of the full draw survive (12, 18, 20 and 30). The record `mutants`
  argues from the RTL and the memory models that no port can see them, which is not
  a proof.
- Since 427e3ca a stream that breaks the blanking rule of the specification (fewer
  than three data symbols between BS and BE) can have the first bytes of a frame cut
  with the previous unit size. No testbench run reaches this case.
- The twelve-cycle latency bound is met with no margin.
- The block is above its planned cell count at the smallest supported window.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files under `$FLOW_HOME`. Nothing of the kit or the flow
is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench, mutant and coverage checks, the latency testbench, the flow through placement with its checks, the four-state netlist run and `signoff run --early` on the placed database |
| `make bench` | sign-off's testbench check alone |
| `make place`, `make cts`, `make grt`, `make route` | the flow into `build/flow`, stage by stage; `make final ECO=1` takes the ECO stage's repair |
| `make gds views` | final database, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout, the whole `signoff run` and the project's own scripts |
| `make latency` | the twelve-cycle latency testbench |
| `make recovery` | the late-line probe, a listed miss (fails on the current RTL) |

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
