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

**Status: not signed off.** The design is placed, scan-stitched, clock-tree built and
routed (run p11 to the global route, run r3 in detail), streamed to GDS and judged by a
whole `signoff run`, which fails on routing, antenna, DRC, LVS, slack, clocks and
electrical (see Closed and open). Detailed routing left 10,936 violations and 236 nets
over the antenna ratio after four iterations. RTL freeze is declared at commit
728159d: the RTL has not changed since, and the outline below is fixed with it. The flow
figures below come from commit 3b4fdb6 (runs p11 and r3) unless a row names another run.

## Targets

Each row names its run, and the run table in `runs/index.rst` gives the flow state of
each run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification | all pass | all pass | `make bench` (sign-off bench check) |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload`, `make latency` |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst over 96,000 units | `make latency` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants check |
| Coverage, lines and branches | 90% | 98.9% lines, 98.2% branches | sign-off coverage check on 728159d |
| Setup, slow corner, after the clock tree | slack at least 0 | met: link_clk +0.084 ns, pix_clk +0.225 ns, pclk +4.684 ns | run p11, placement parasitics |
| Hold, both corners, after the clock tree | slack at least 0 | met (worst +0.040 ns) | run p11, placement parasitics |
| Setup after global routing | slack at least 0 | link_clk -1.297 ns, pix_clk -8.042 ns; 801 pins over the 0.6 ns slew limit from detoured nets | run p11, global-route parasitics |
| Setup and hold after detailed routing | slack at least 0 | setup -2.476 ns link_clk, -8.643 ns pix_clk at the slow corner (1,070 endpoints); hold -0.047 ns at the fast corner (13 endpoints); recovery -0.684 ns | run r3, sign-off's timing check |
| Slew and capacitance after routing | Liberty and SDC limits | 3,807 pins over the slew limit (6.96 ns at worst), 60 over the capacitance limit, slow corner | run r3, sign-off's electrical check |
| Detailed routing | no violation | 10,936 (Metal2 and Metal5 shorts most), 236 antenna nets | run r3 |
| Starting utilization, 2:1 outline | 46% | 46.15%, core 2517.60 x 1258.74 um, die 2537.76 x 1281.42 um | floorplan report of run p10 |
| Cell count | about 31,000 planned | 53,517 after synthesis; 78,323 with scan, repair, bypass and clock buffers | run p11 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | link_clk 2.793 / 0.665 ns on the routed layout (over, from the gate skew buffers; 2.853 / 0.626 ns at the tree), pix_clk met | run r3, `make clock-checks` with the flow's SPEF |
| Clock slew at most 0.3 ns | every clock-tree pin | link_clk 0.260 ns, pclk 0.131 ns; pix_clk 0.522 ns at its trunk (over) | run r3, `scripts/clock_slew.tcl` with the flow's SPEF |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | 291 segments or nets at single width: the flow takes the rule off before global routing (met when routed alone, run c13) | run r3, `scripts/clock_trunk_report.tcl` |
| Global routing | no overflow | 2,294 (35,095 before the bypass bands and buffers) | runs p11, g1 |
| Scan chains | at most 500 flops, one domain, no end on a synchronizer's first stage | 18 chains, 7,598 flops, at most 449 a chain; floorplan check passes | run p11 |
| Clock-domain crossings and netlist structure | sign-off crossings and structure | pass on p11's clock tree database | sign-off, `--only structure,crossings` |
| No control output unknown after reset | none | none (2,406 pixel cycles) | `make four-state` on the synthesized netlist, run r3 session |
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
  chains, clock gates and synchronizers behind wrappers. RTL freeze at 728159d.
- The sign-off testbench (12 runs, all pass), reference model, latency testbench and
  the four-state netlist check. Sign-off's lock, design, bench, coverage and mutant
  checks pass; coverage runs in CI from the freeze on.
- Constraints for `func` and `shift` with the grade script, and the flow through
  synthesis, floorplan, scan replacement and stitching, power grid, placement, bypass
  buffers, repair, clock trees and global routing. `signoff run --early` passes on the
  placed database, and sign-off's structure, crossings, equiv and rtl checks pass on
  the clock tree database (equiv and rtl on run c14's, structure and crossings on
  p11's).
- `make ci` passes in a fresh clone of commit bf89c46 with an empty HOME: 5 passed,
  0 failed, in about 21 minutes.
- The project's own checks are written and each is seen to fail on a bad input: scan
  shift, clock insertion and skew, clock slew, trunk report, floorplan and scan chain
  check, and the targets that sign-off does not measure (aging derate, transition
  limits, TopMetal2 unused, utilization).

Open (also in `signoff/pending`):

- Global routing leaves 2,294 overflow at the mouths of the line store channels. The
  router moves it out by detours of 6 to 8 mm, which break slew and setup at global
  route (run record `routing_pass`); detailed routing kept the wires short but left
  most of its violations there. The macros block Metal2 and Metal4, so every
  north-south net in the east half must pass through the gap between the stacks or the
  east strip. The floorplan has to change for the design to close.
- The whole `signoff run` on run r3 fails routing, antenna, drc, lvs, slack, clocks
  and electrical, each with its figure in `signoff/pending` (record `signoff_first`).
  22 checks pass, among them bench, gate simulation, equivalence, rtl, crossings,
  structure, power and IR drop.
- Detailed routing needs about half an hour an iteration at this congestion, so the
  stage runs iterations 0 to 3 and leaves the antenna rounds out: 10,936 violations
  and 236 antenna nets remain (run r3).
- The ECO stage (`flow/eco.tcl`, `make final ECO=1`) is written and has not run. The
  routing stage's own timing summary reads placement parasitics, so only sign-off's
  timing is valid for a routed layout.
- The kit's extra DRC rules are left out of the working runs (`[decks] extra_rules =
  false`), as a release run leaves them out above 10,000 cells.
- The trunk nets lose their double-width rule before global routing, because the
  router dropped it net by net and routed the whole design again each time.
- link_clk insertion and skew are over their limits after the skew buffers that close
  the lanes' size-gate checks. Meeting both needs a shorter enable path, an RTL
  change.
- After a FIFO overflow the output may stay behind its line events until a pixel
  reset (specification, known limitations).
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
