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

![Placed layout](runs/place.png)

**Status: not signed off.** The design is placed at full size on its floorplan. Clock
trees, routing, GDS and the hand-off views are not built yet, so no whole `signoff run`
has been made. RTL freeze is not declared.

## Targets

The figures come from the RTL of commit 728159d with the flow of this commit (run names
refer to `runs/`); a row that names another state says so.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification | all pass | all pass | `make bench` (sign-off bench check) |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload`, `make latency` |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst over 96,000 units | `make latency` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants check |
| Coverage, lines and branches | 90% | passed | sign-off coverage check on the RTL before retiming; not rerun since |
| Setup, slow corner, placement and repair | within 5% of each period (-0.37, -0.42 ns) | -0.009 ns link_clk, -0.082 ns pix_clk, pclk met | run p6 |
| Setup and hold after routing, both corners | slack at least 0 | not built | |
| Starting utilization, 2:1 outline | 46% | 45.92%, core 2525.28 x 1262.52 um, die 2545.44 x 1285.20 um | floorplan report of run p5 |
| Cell count | about 31,000 planned | about 38,000 after synthesis (plain mapping); 70,495 placed with repair buffers and ties | runs s1, p6 |
| Constraints judged before routing | sdc, constrained, exceptions pass | pass | `signoff run --early` on the run p4 database |
| No control output unknown after reset | none | none | `make four-state` on the synthesized netlist of 728159d |
| Transition 0.6 ns data, 0.3 ns clock | no violation | 15 data pins over 0.6 ns (worst 0.75 ns) after repair; clock not built | run p6 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | not built | |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | not built | |
| Static IR drop | at most 3% per rail | not measured | |
| DRC and LVS | clean | not run | |

## Closed and open

Closed:

- The specification, interface, review table (R1 to R11 and the second review's C1 to
  C4) and integration notes in `doc/`.
- Full-size RTL of every unit with nine SRAM macros, GEARBOX_BITS = 79, 18 scan
  chains, clock gates and synchronizers behind wrappers.
- The sign-off testbench (12 runs, all pass), reference model, latency testbench and
  the four-state netlist check. Sign-off's lock, design, bench, coverage and mutant
  checks pass.
- Constraints for `func` and `shift` with the grade script, and the flow through
  synthesis, floorplan, scan replacement and stitching, power grid and placement.
  `signoff run --early` passes on the placed database.

Open (also in `signoff/pending`):

- Placed setup slack after repair is -0.009 ns on link_clk and -0.082 ns on pix_clk
  (run p6): within 5% of each period, not yet met. 15 pins are over the 0.6 ns
  transition limit after repair.
- Global routing overflows after placement (mostly Metal4), so routing has not been
  tried. Clock trunks and trees, routing, GDS, the hand-off views and the whole
  `signoff run` are not built. `make signoff` therefore fails today.
- The scan shift simulation, clock insertion and slew scripts and the trunk report are
  not written.
- After a FIFO overflow the output may stay behind its line events until a pixel
  reset (specification, known limitations).
- The twelve-cycle latency bound is met with no margin.
- The block is above its planned cell count at the smallest supported window.
- RTL freeze is not declared.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files under `$FLOW_HOME`. Nothing of the kit or the flow
is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench and mutant checks, the latency testbench, the flow through placement with its checks, the four-state netlist run and `signoff run --early` on the placed database |
| `make bench` | sign-off's testbench check alone |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make latency` | the twelve-cycle latency testbench |

`build/` is a plain folder in a fresh checkout; every result is rebuilt from the
committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `edp_unpacker` |
| `tb/` | sign-off testbench and DisplayPort source model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | directed cases, latency testbench, four-state netlist testbench |
| `constraints/` | SDC for the modes `func` and `shift`, and the grade script |
| `flow/` | one Tcl script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records and the layout picture |
