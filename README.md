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

![Routed layout, run z22](runs/route.png)

The picture is z22's final database drawn by `flow/layout_image.py` (the final stage's
image, copied into `runs/`).

**Status: not signed off.** The RTL was changed after its freeze at b2bfbf7 for nine
defects (record `repairs`, freeze again at 6414e3c) and then for two more in legal
traffic (record `repairs_second`): 18, 20, 30 and 36-bit units that end inside a symbol
could arrive after their active beat was due at low rates, and an MSA packet directly
behind a discarded one was lost when the SE and the next SS SS shared a link cycle.
Each defect has a testbench run that fails on the RTL before the change and passes
after it (`make repairs-before`, `make repairs`; symbol_rounding and msa_behind_discard
for the two latest). RTL freeze is declared again at the merge commit f7c297d; the
outline is unchanged.

**Third repair (record `repairs_third`).** The timing generator of f7c297d sent one
blank line too many before a frame where its blanking ran ahead of the link. The
vertical back porch now counts Vstart - VSW lines and its last line waits for the
next frame's first line (specification, section 7.3). The run blank_line_count fails
on the RTL of f7c297d and passes on the repaired RTL, which is the RTL of this commit.
Its layout is run b26 (record `repairs_third`); until b26 has a sign-off run, the
figures below are those of u24, of the RTL of f7c297d.

**The RTL of f7c297d is laid out and routed without a router violation, and its whole
sign-off run says SIGNOFF FAIL.** Run b24 took it from synthesis to global routing with
the new repair at global route (no overflow, link_clk -0.161 ns and pix_clk -1.039 ns
on global-route parasitics), its detailed route r24 ended without a router violation in
9 iterations, and the route fix stage u24 repaired 56 antenna nets to 1. The whole
sign-off run s24 on u24 (`ECO=0`, recorded in `runs/signoff.csv`) passes 26 checks,
routing, DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants,
crossings, clocks, power (70.78 mW) and IR drop among them, and fails on one antenna
net (bypass_1024_net, ratio 272 against 200). Setup misses by 1.072 ns at 392
endpoints, hold by 0.304 ns at 16 (fifo_bank[2]'s write data, whose macro clock arrives
late), and 790 pins are over the slew limit at the slow corner. The sizing round, the
closing round and the ECO stage have not run on u24, so these figures are worse than
the layout z22 of 6414e3c (-1.084 ns at 33 endpoints, 289 slew pins, hold met) and
than c20 of the old RTL (-0.060 ns at 1 endpoint, 111 slew pins); the own clock checks
on u24 fail (link_clk insertion 3.234 ns, skew 1.243 ns, 13 trunk breaks). Rows of the
targets table below that name z22, w22, b22 or earlier runs are figures of the RTL of
6414e3c or older and have not been measured on f7c297d; rows naming b24, u24 or s24
are of the current RTL. Runs and their commits are listed in `runs/index.rst`.

**Closing round on u24 (run c25, record `repairs_second`): not finished.** On a new
machine b24, r24 and u24 were built again from the committed files with the same
figures. The closing round (`make eco-close ECO=6`, commit e0a2d80) now also sizes weak
clock drivers (clock_delay65298, whose 0.187 pF wire made fifo_bank[2]'s write clock
late and its write data miss hold) and the drivers of slew pins. On the route fix
extraction, before its route, it took setup from -1.171 to -0.537 ns (607 failing
endpoints to 78), hold at the slow corner from -0.323 to +0.110 ns and slew and
capacitance violations from 912 to 115. Its detailed route did not converge in the session: after 7 iterations (about 4 hours at 10 threads) it still had 11,294 router violations (53,588 after the first), and it was stopped, so no database, GDS or sign-off run of c25 exists and the layout of record stays u24 (s24). The same round without slew sizing (k25) stood at 4,447 after 9 iterations when stopped.

The hand-off set of z22 (`make handoff RUN=z22` at commit 4bac24c, RTL 6414e3c) is the
latest engineering drop; no drop of f7c297d is built. `make signoff` from a clean
checkout has not been run at this commit. The testbench, coverage and mutant figures
come from f7c297d with the testbench of commit 21c5c78 (sign-off run s24 and the runs
of record `repairs_second`). CI passed on the landing at commit 49bd209 (2,837 s, as
the CI report of that landing gives; the last run here in a fresh clone with an empty
HOME was of commit 5d15160, 8 passed, 0 failed, 46 min); CI has not been run on the
commits of this landing.

## Targets

Each row names its run, and the run table in `runs/index.rst` gives the flow state of
each run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Testbench, 12 runs from the specification, the header_drop and extra_units runs and the twelve repair runs | all pass | the twelve repair runs pass on the repaired RTL; the first nine each fail on the RTL of 4b1c2d7, symbol_rounding and msa_behind_discard on 6414e3c, blank_line_count on f7c297d (`make repairs`, `make repairs-before`, record `repairs_third`); the other runs pass on f7c297d | sign-off's bench, coverage and mutant checks (17 runs of both benches) in run w22, `make repairs`, `make repairs-before` and `make recovery` on 6414e3c with the testbench of e9cc537 |
| Throughput, workload run | at least 4000 pixels per 1,000 link cycles | 4000 (port side and FIFO side) | bench `test=workload`, `make latency` on 6414e3c; sign-off run w22 |
| Latency, last symbol to FIFO write | at most 12 link cycles | 12 at worst over 96,000 units | `make latency` on f7c297d |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; survivors 10, 13 and 20 of the draw on 6414e3c; control mutant 109 of the new draw (`u_msa.u_config_gate.enable` stuck at 1 in the resync condition) survived the testbench of e9cc537 and is caught by the resets run since 63f9fc1; 10 and 20 are proved unobservable, 13 under a stated condition (`make mutant-proofs`: 14 tasks pass on 6414e3c, record `mutants`) | sign-off mutants check, run w22 (and on 6414e3c with the testbench of 9e4ef29); `make mutant-proofs` |
| Multicycle path inside link_clk | a testbench assertion, seen to fail on a bad input | `make multicycle`: 17 lane-count changes in 4 bench runs, 8 of them while a frame was being packed, 0 violations; `make multicycle-fault`: 41 violations on an msa_capture whose resync leaves packing_state set (24 on b2bfbf7) | commit 65af7c1; again on RTL 6414e3c (`make multicycle`, the same 17 changes, 0 violations; `make multicycle-fault` again on 6414e3c at commit 94aec1a) |
| Coverage, lines and branches | 90% | 98.8% lines, 98.1% branches | sign-off coverage check, run w22 |
| Setup, slow corner, after the clock tree | slack at least 0 | link_clk -0.191 ns, pix_clk -0.004 ns | run b22, placement parasitics |
| Hold, both corners, after the clock tree | slack at least 0 | met: +0.024 ns at worst | run b22, placement parasitics |
| Setup after global routing | slack at least 0 | link_clk -0.789 ns (fifo_bank[0] at worst), pix_clk -0.514 ns; 244 pins over the 0.6 ns slew limit | run b22, global-route parasitics |
| Setup and hold after detailed routing | slack at least 0 | not met on u24: setup -1.072 ns at the slow corner in func at 392 of 16,393 endpoints (u_fifo_write.word_side[14] to fifo_bank[0].u_sram.a_data[6]); hold -0.304 ns at the slow corner at 16 endpoints (fifo_bank[2] write data) and -0.009 ns at the fast corner at 2; z22 of 6414e3c after its sizing round: -1.084 ns at 33, hold met; c20 of the old RTL: -0.060 ns at 1 ; closing round c25 before its route (not finished): -0.537 ns at 78 endpoints, hold met, on the route fix extraction | run u24, sign-off's slack check (run s24); runs w22 and s20; c25 |
| Slew and capacitance after routing | Liberty and SDC limits | not met on u24: 790 pins over the 0.6 ns slew limit at the slow corner (1.414 ns at worst, bypass_1228/A), 15 at the typical and 2 at the fast corner; the sizing round has not run on u24 (z22 after it: 289); the closing round c25 sized 380 drivers and left 115 slew and capacitance violations before its route, which did not finish | run u24, sign-off's electrical check (run s24); c25 |
| Detailed routing | no violation | sign-off's routing check: 0 violations, opens and shorts (5.896 m of wire); the router's count 0 after the sizing round's route and its two antenna rounds (u22: 0 after the route fix stage's second session); 0 nets over the antenna ratio (sign-off's antenna check; r22: 55, the sizing round's route: 37) | run z22, sign-off's routing and antenna checks (run w22) |
| Starting utilization, 2:1 outline | 46% | 46.36% (914,868 um2 of cells over 1,973,430 um2 of rows), core 2517.60 x 1258.74 um, die 2537.76 x 1281.42 um (3,251,936 um2 against the locked goal of at most 3,252,000 um2) | `make check-targets` on z22 |
| Cell count | planned size from one synthesis (specification section 1) | 53,931 after synthesis of 6414e3c (run b22; sign-off's size check counts 53,922; 53,859 on b2bfbf7, 58,482 with the hierarchy kept); on the final layout 24,130 cells added after synthesis (14,086 repair, 3,826 clock buffers, 371 clock gates, 2,483 ties, 1,372 bypass, 694 hold buffers, 495 diodes, 404 port and 399 macro output buffers) and 1,879 resized | run b22, `make size-by-unit`, `make cell-kinds` on z22, sign-off run w22 |
| Clock insertion at most 2.7 ns, skew at most 0.6 ns | link_clk, pix_clk | not met: link_clk 2.545 / 0.653 ns at the slow corner with max RC (latest u_packer.size_hot[1], earliest lane[1].u_decode.msa_data[26]), pix_clk 2.011 / 0.385 ns; fast corner with min RC link_clk 1.029 / 0.208 ns, pix_clk 0.848 / 0.145 ns (u22: 0.646 ns of link_clk skew) | run z22, `make clock-checks` with the views' max and min SPEF |
| Clock slew at most 0.3 ns | every clock-tree pin | met: link_clk 0.220 ns at clock_delay64924/A (slow corner with max RC), pix_clk 0.133 ns, pclk 0.106 ns; 0.101 ns at worst at the fast corner; sign-off's clocks check passes | run z22, `make clock-checks`; run w22 |
| Trunks on Metal4 and Metal5 at double width | trunk report without exception | not met: 10 breaks on 4 trunk nets (link_clk_trunk_n7_net and n9_net, pix_clk_trunk_n4_net and n7_net), short Metal2 and Metal3 pieces next to their pins (u22: 17 on 4 nets) | run z22, `scripts/clock_trunk_report.tcl` (`make clock-checks`) |
| Global routing | no overflow | not met: 5 (three in the channel between fifo_bank[0] and fifo_bank[1], two at fifo_bank[1]'s lower edge, one unit each); the detailed route was started on it | run b22 |
| Scan chains | at most 500 flops, one domain, no end on a synchronizer stage | 18 chains, 7,652 flops (at most 456 a chain); floorplan check passes | run b22, `make scan-shift` on z22 |
| Clock-domain crossings and netlist structure | sign-off crossings and structure | both pass | run w22 |
| No control output unknown after reset | none | none (2,406 pixel cycles) | `make four-state` on run b22's synthesized netlist of 6414e3c, and in CI of 4dfb486 |
| Targets sign-off does not measure | aging derate, transition limits, TopMetal2 unused, utilization | all pass but the data slew (1.933 ns at the slow corner with max RC, wire51989/A); final utilization 60.84% | run z22, `make check-targets` |
| Scan shift through every chain | every chain | 18 chains, 7,652 flops, 520 shift cycles, pass on the final netlist; fails on a cut chain and a held flop | run z22 (`make scan-shift`); `make scan-shift-fault` on u22, whose cut chain and held flop both fail |
| Static IR drop | at most 3% per rail | 0.48% (5.77 mV) on VDD, 0.35% (4.18 mV) on VSS | run z22, sign-off's ir check (run w22) |
| Power on the workload | reported | 68.67 mW (typical corner, workload run) | run z22, sign-off's power check (run w22) |
| DRC and LVS | clean | DRC: 0 markers of the kit's deck (extra rules left out above 10,000 cells, density not checked; u22 had one M2.b notch inside net66392, which the sizing round routed again from `flow/drc_nets.txt`); LVS clean | run z22, sign-off's drc and lvs checks (run w22) |
| Whole sign-off run | SIGNOFF PASS | FAIL: 26 checks pass; antenna fails on one net; slack and electrical are open under their pending rows (z22 of 6414e3c, run w22: OPEN with 27 passed) | run s24 on run u24, record `repairs_second` |

## Closed and open

Closed:

- The specification, interface, review table (R1 to R11, the second review's C1 to C4
  and I1 to I9 from the review of the first routed layout) and integration notes in
  `doc/`, with the block's clock-domain crossings and the planned size split by unit.
- Full-size RTL of every unit with nine SRAM macros, GEARBOX_BITS = 79, 18 scan
  chains, clock gates and synchronizers behind wrappers. RTL freeze at 6414e3c after
  the repair of nine defects of the pixel path, frame control and front end (record
  `repairs`), which followed the freeze at b2bfbf7 for the review findings I1 and I2.
- The sign-off testbench (12 runs, and the header_drop, extra_units and nine repair
  runs as a second bench, all pass), reference model, latency testbench and the
  four-state netlist check. Sign-off's design, bench, coverage and mutant checks pass
  on 6414e3c; coverage runs in CI from the freeze on. The nine repair runs each fail on
  the RTL before the repairs (`make repairs-before`).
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
- The closing round (`make eco-close`, record `closure_sixth`) writes a clean
  database: run c20 gives 24 capture pins clock buffers and moves 7 launch registers
  up their clock branches within the tree's arrival range, sizes what is left, and
  routes 58 changed cells and the trunks in 33 minutes to no router violation and no
  net over the antenna ratio. Its whole sign-off run s20 says SIGNOFF OPEN with 27
  checks passed; setup is -0.060 ns at 1 endpoint (z17: -0.400 ns at 17).
- The route fix stage (`make route-fix`, `flow/route_fix.sh`, record `repairs`) writes
  a clean database of the repaired RTL: run u22 routed r22's 22 markers again, gave the
  three nets whose global routes ran along fifo_bank[0]'s pin edge inside the macro new
  guides round the macros in a second session (the router reads guides only at a
  session's first route), and repaired 55 antenna nets in two rounds, to no router
  violation and no net over the antenna ratio; sign-off's routing, antenna and LVS checks
  pass on it (run s22).
- The sizing and hold round on the route fix stage's database (`make eco-size ECO=4`,
  record `repairs`) writes a clean database: run z22 sized 942 drivers for slew and the
  setup paths, repaired hold (u22: -0.072 ns at sign-off), routed 4,107 nets again
  with net66392 (u22's DRC notch) to no router violation, and repaired 37 antenna nets
  in two rounds. Its whole sign-off run w22 says SIGNOFF OPEN with 27 checks passed,
  DRC and hold among them.
- The second repairs (record `repairs_second`): active beats are due one token later,
  so that a unit ending inside a symbol has arrived at every unit width, lane count and
  rate (specification, sections 7.4 and 7.6), and an MSA packet opens in the link cycle
  in which the packet ahead of it closes (section 3.3). The runs symbol_rounding and
  msa_behind_discard fail on the RTL of 6414e3c and pass on f7c297d.
- The global routing stage repairs slew, setup and hold on global-route parasitics and
  routes the changed nets again incrementally (record `repairs_second`): on b24 the
  global route had no overflow and the detailed route r24 ended without a router
  violation in 9 iterations (3,625 s at 12 threads).
- The multicycle path from the lane-count register to the frame decision
  (`constraints/func_paths.sdc`, func only) with its bench assertion (`make
  multicycle`, in CI) and the fault run that must fail (`make multicycle-fault`).
- `make handoff RUN=z17` builds the hand-off set of run z17 (GDS, netlist, SPEF for
  the max, nominal and min RC corners, Liberty for three corners and both modes, each
  written in a session of its own, standalone SDC, LEF, grade script, trunk report,
  notes and manifest), and its integration check passes: the LEF and each Liberty view
  link in a one-instance top with all 430 ports (`doc/integration.rst`, record
  `own_checks`). `make test-handoff` refuses its five bad copies.
- `make ci` (through `.ci/run`) passed on the landing at commit 49bd209 (2,837 s, CI
  report of that landing), and in a fresh clone of commit 5d15160 with an
  empty HOME here: 8 passed, 0 failed, in 46 minutes (4dfb486: 45 minutes beside other runs) (ce6aeaa: 7 passed in 23 minutes).
- The project's own checks are written and each is seen to fail on a bad input: scan
  shift, clock insertion and skew, clock slew, trunk report, floorplan and scan chain
  check, the hand-off check, the mutant proofs, the route detour count, the cell split
  by kind, and the targets that sign-off does not measure (aging derate, transition
  limits, TopMetal2 unused, utilization).

Open (also in `signoff/pending`):

- The closing round c25 on u24 (record `repairs_second`) was stopped in its detailed
  route at the session's end (11,294 router violations after 7 iterations, from 53,588 after the first), so it left no database, GDS or sign-off
  run. Its preparation is the best figure of the RTL of f7c297d so far (setup -0.537 ns
  at 78 endpoints, 115 slew and capacitance violations, hold met, on the route fix
  extraction before the route), but it is not a measurement of a routed layout. Its
  useful skew put 1,279 clock buffers on 816 sinks for 0.094 ns, which made most of
  the route's work; the next round should size first and skew only what is left.
- The layout of the repaired RTL, z22, is not signed off (run w22, SIGNOFF OPEN): setup
  -1.084 ns at 33 endpoints at the slow corner, from the packer's word registers to the
  FIFO banks' write data (pix_clk -0.034 ns); 289 pins over the slew limit at the slow
  corner, most on nets whose drivers have no larger size; link_clk skew 0.653 ns (limit
  0.6); 10 trunk breaks; global routing left 5 overflow. The closing round that took the
  old RTL's layout from -0.400 to -0.060 ns (`make eco-close`, skew buffers at capture
  pins) has not been run on z22, nor has the ECO stage. The hand-off set of z22 is an
  engineering drop of a layout that is not signed off, and `make signoff` from a clean
  clone has not been run.
- An end-only word that finds the unpacker empty is dropped, so the timing generator
  does not see that line end and closes the line by its active length or the next sol.

- On c20, the layout of the old RTL and the previous drop (run s20): setup at the slow corner misses by 0.060 ns at
  one endpoint, u_packer.word_head[8] to fifo_bank[1].u_sram.a_data[10], a 2 mm run
  from the packer to the FIFO banks through 28 buffers whose capture register's clock
  is already 0.08 ns under the latest register arrival of link_clk; 111 pins are over
  the 0.6 ns slew limit at the slow corner (as on z17), 101 of them on nets whose
  drivers have no larger size of their family. Three rounds have not closed the slew
  pins: the sizing of z17, repair_design in z18 (its route did not converge) and in
  c19 (its buf_1 fanout buffers broke setup by 1.4 ns). Hold is met by +0.067 ns.
- Two of the project's targets that z17 met fail on c20: link_clk skew is 0.674 ns at
  the slow corner (limit 0.6 ns; header1[62] took three of the round's clock
  buffers, each later after the route than the stage's timing showed), and the trunk
  report has 37 breaks on 8 nets (z17: 8 on 3), since the trunks were routed from the
  main route's guides among the kept wires.
- Run c21 (branch `c21`, commit 19acfa8, not merged) counted each clock buffer at 0.2
  ns against the tree's range, let a register take buffers once, took out three
  series buffers on the failing paths and kept the ECO stage's trunk guides. It routed
  clean, but its sign-off run s21 says SIGNOFF FAIL: the clock slew at the typical
  corner is 166.6 ps at u_packer.word_head[7]/CLK (limit 150 ps), since the registers
  moved onto the word gate's output load that gate, setup is -0.076 ns at 3
  endpoints and link_clk skew is still 0.607 ns. c20 stayed the old RTL's drop, and
  main keeps c20's script (record `closure_sixth`, section 5).
- Run c19 (record `closure_sixth`) routed clean but left setup at -1.416 ns, since
  repair_design, timed on an extraction, sized the buffers of the nets that it made
  as if they had no wire; repair_design was taken out of the round.
- The bench's first link reset starts at time 0, so in Verilator the registers behind
  the configuration clock gate hold 0, not their reset values, until the first CTRL
  arrives (found by the multicycle checker, record `closure_sixth`). The resets run
  now checks a later link reset released while presetn is held, so that frames are
  packed on the CTRL reset values before the first CTRL arrives (commit 63f9fc1); the
  time-0 reset itself is still not checked.
- The multicycle path's assertion checks the RTL cycle by cycle; it does not show the
  gate netlist free of a glitch on the format gate's enable at the first edge.
- Run z18 (record `closure_fifth`, branch `z18`, not merged) did not converge in its
  route and gave no layout.
- The hand-off set of z22 and the integration notes are an engineering drop of a
  layout that is not signed off; a few figures of the notes (Liberty clock arcs, strap
  positions, the derate comparison) are still those of earlier sets (z17 and before),
  each with its run named, and have not been read again on z22. `make signoff` from a clean clone and the release run have not been run.
- The kit's extra DRC rules are left out of the working runs (`[decks] extra_rules =
  false`), as a release run leaves them out above 10,000 cells.
- Three mutants of the draw on 6414e3c survive, 10, 13 and 20, as on b2bfbf7 (13 and
  20 are survivors 12 and 18 of the draw on 427e3ca). 20 (earlier 18) is proved
  unobservable at the ports, 10 is proved unobservable in func in two parts whose
  composition is argued, not proved by a tool, and 13 (earlier 12) only under a
  stream rule outside which it is observable. The check counts 10 as a survivor when
  its own analysis of it does not finish, as on a loaded machine; otherwise it sets 10
  aside and draws 30 in its place, the gearbox mutant proved under the size rule, as in
  sign-off runs s17 and w17 (survivors 13, 20 and 30). Survivor 4 is caught
  by the extra_units run (record `mutants`).
- The RTL's known limitations (specification section 17): the back porch can come out
  4 beats short in RGB 10 at exactly 480 Mpix/s after a realignment, a cut shorter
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
| `make ci` | the test command: sign-off's lock, design, testbench, mutant and coverage checks, the latency testbench, `make recovery`, `make multicycle`, the flow through placement with its checks, the four-state netlist run and `signoff run --early` on the placed database |
| `make bench` | sign-off's testbench check alone |
| `make place`, `make cts`, `make grt`, `make route`, `make route-fix`, `make eco-size` | the flow into `build/flow`, stage by stage; with `ECO=0` (the default, run u24) the final database is the route fix stage's, with `ECO=4` the sizing and hold round's (`flow/eco_size.tcl`, which also routes again the nets of `flow/drc_nets.txt`) on the route fix stage's, and the route fix stage (`flow/route_fix.sh`, which routes the main route's last markers again, in a new session with guides round the macros where a net shorts to a macro's Metal5 straps, and repairs antennas); `ECO=5` adds the closing round (`make eco-close`: weak clock drivers sized, useful skew, slew drivers sized, setup sizing and hold) on the sizing round's database and `ECO=6` the closing round on the route fix stage's (`ECO_CLOSE_SLEW=0` leaves out its slew sizing); `ECO=1` to `ECO=3` select the ECO chain that made c20 on the RTL of b2bfbf7 (`make eco`, `make eco-size`, `make eco-close`, last run at commits 713f090, 9183dce and 8e6e698), which is outside the default build and CI |
| `make gds views` | final database, GDS and the hand-off views (LEF, Liberty per corner and mode, netlist, SPEF per RC corner, SDC per mode) |
| `make handoff RUN=z22` | the hand-off set in `build/handoff` (views, GDS, grade script, trunk report, notes and a manifest naming the run and commit), then the integration check on it |
| `make test-handoff` | the integration check run on the built set, which must pass, and on five bad copies of it, each of which it must refuse |
| `make signoff` | everything from a clean checkout, the whole `signoff run` and the project's own scripts |
| `make size-by-unit` | the synthesized cell count split by unit, hierarchy kept |
| `make route-detours`, `make cell-kinds` | detoured nets on the global route, cells added after synthesis by kind on the final database |
| `make latency` | the twelve-cycle latency testbench |
| `make recovery` | the late-line probe at half rate and the header_drop run; passes on 6414e3c and runs in CI |
| `make repairs`, `make repairs-before` | the twelve repair runs, which must pass (in CI), and the same runs on the RTL before their repairs (the first nine on 4b1c2d7, symbol_rounding and msa_behind_discard on 6414e3c, blank_line_count on f7c297d), each of which must fail |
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
