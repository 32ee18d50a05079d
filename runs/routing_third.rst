=====================================================
Detailed routing of b6, sign-off run and ECO stage
=====================================================

This record covers the sixth session: the routing stage on run b6's global route
(run r6), the final database, GDS and views built from it, the whole `signoff run`
on that layout (run s6), and the first runs of the ECO stage (runs e6 and e7).

Detailed routing r6
===================

Run r6 is the routing stage of commit a4bf79c (the iteration bounds of 89f076d) on
the global route of run b6 (flow of commit 5039b63, RTL 427e3ca: 110 um FIFO
channels, 291 overflow) at 12 threads. The stage took 13,094 s (3 h 38 min): the
main route 8,707 s, the antenna rounds and the reports the rest. The router's own
counts:

==================  =========  ==========  =========
Pass                Iteration  Violations  Minutes
==================  =========  ==========  =========
main route          0          52,900      27.5
main route          1          28,178      23.3
main route          2          26,952      24.9
main route          3          3,110       15.1
main route          4          947         5.7
main route          5          676         6.1
main route          6          645         3.2
main route          7          570         4.0
main route          8          534         3.6
main route          9          521         14.2
main route          10         420         12.6
antenna round 0     0 to 3     11,909, 2,775, 2,596, 1,272
antenna round 1     0 to 3     3,659, 2,315, 2,238, 1,961
antenna round 2     0 to 3     2,748, 2,657, 2,653, 2,586
==================  =========  ==========  =========

The flow's antenna check found 224 nets over the ratio after the main route, 22
after round 0, 1 after round 1 and none after round 2; 415 diodes were placed.

Where the violations stay
-------------------------

After the main route (iteration 10), the router's report sorted by place gives 272 of
the 420 violations at the second line store bank's pin edge (x 1,450 to 2,400 um,
y 400 to 600 um), 84 at the west end of the northern FIFO pair and 64 elsewhere;
Metal5 shorts 177, Metal4 shorts 162, 189 of them against VDD or VSS. At the bank
they lie at y 505 to 570 um, inside the macro's outline a few microns above its pin
edge (y 503 um): the nets that global routing sends east over the bank on Metal5 and
down through its pin edge (record `routing_second`). The pin edge's global-route
overflow (186 of b6's 291) thus comes out as the larger share of the router's last
violations, against 81 of 309 on p15's floorplan (run r5).

Each antenna round put diodes into the placement and let the router's first pass run
again over the touched nets, bounded to iterations 0 to 3. The first pass of each
round left thousands of violations that three iterations did not bring back down, so
the rounds raised the count from 420 to 2,586 (after round 2: 1,677 at the bank's pin
edge, 365 at the FIFO pair, 544 elsewhere; Metal5 shorts 804, Metal4 694, Metal2 446,
Metal2 spacing 302; 726 against VDD or VSS). With 224 nets over the ratio, repairing
antennas after detailed routing costs more than the main route gains in its last
iterations. The saved database of the main route (5_route_main) is not the flow's
output and is not judged further.

Timing with the flow's extraction
---------------------------------

The stage's own report (nominal extraction, slow corner, grade derates): link_clk
-4.436 ns (TNS -583.1 ns, 515 endpoints), pix_clk -3.144 ns (TNS -888.3 ns, 606
endpoints), pclk met; u_packer holds the worst paths (-4.436 ns, 446 endpoints).
2,215 pins are over the slew limit (2.84 ns at worst against 0.6 ns). Against b6's
global route (-1.762 and -1.669 ns) the routed wires lose 1.5 to 2.7 ns, on the nets
that detour round the pin edge and through the shorted areas.

The layout picture runs/route.png is taken from this run's final database.

Sign-off run s6
===============

`signoff run signoff/edp_unpacker.toml -j 8 --record` judged the final database, GDS
and views of run r6 in both modes at the slow, typical and fast corners in 1,753 s.
Its verdict:

::

   SIGNOFF FAIL edp_unpacker (not signed off): 22 passed; failed: antenna; open:
   routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

The antenna check's only miss is its stale pending row: no net breaks the antenna
rule, so the row is removed and the check passes from this run on. The open checks,
with sign-off's own figures:

===========  =====================================================================
Check        Figures (run s6)
===========  =====================================================================
routing      645 rule violations (Metal5 shorts 207, Metal4 shorts 205, Metal2
             shorts 87, Metal2 spacing 67, Metal4 spacing 31, Metal3 shorts 25,
             Metal5 spacing 13, Metal3 spacing 7, Via4 cut spacing 3); 283 shorts
drc          59 markers (M2.b 32, M4.b 11, M5.b 7, M3.b 5, M4.e 2, V4.b 2); the
             kit's extra rules not run, density not checked
lvs          39 shorts, one of them VDD to VSS; opens, ports and devices pass
slack        setup -5.418 ns slow (1,389 of 16,221 endpoints), -0.806 ns typical;
             hold -1.602 ns slow, -0.983 ns typical, -0.628 ns fast (u_packer's
             scan inputs, both modes); removal -0.217 ns (3 endpoints)
electrical   3,593 pins over the slew limit (3.174 ns at worst) and 42 over the
             capacitance limit (482 fF at FIFO bank 1's read data) at the slow corner
clocks       link_clk port register skew 1.877 ns slow against 0.5 ns, 0.726 ns
             fast; 1.877 ns against 1.2 ns in shift; clock slew passes (70.8 ps)
===========  =====================================================================

Among the passes: structure, placement, grid, bench (17 of 17), crossings, equiv,
coverage, parasitics, corners, macros, constrained, exceptions, sdc, gatesim (24 of
24), power (71.96 mW), ir (static drop 0.59% on VDD, 0.57% on VSS), mutants and rtl.
Against run r3 (first floorplan) the routing violations fell from 10,708 to 645, the
DRC markers from 1,281 to 59, the LVS shorts from 151 to 39, the worst setup from
-8.643 to -5.418 ns and the slew misses from 3,807 to 3,593 pins.

The worst setup path runs from u_packer.tail_hot[3] to the enable of an entry clock
gate in u_packer (u_entry_gate, GATE pin, 2.04 ns slew at the typical corner); the
latest link_clk register is behind the same entry's gates (g_entry[14], 4.106 ns
against a mean of 2.229 ns), which also gives the port skew miss. The hold misses are
u_packer's scan inputs (SCD), fed from neighbouring entries' tags. Both lie in
u_packer, which the FIFO pair's west end and the line store bank's pin edge surround;
the worst paths were not traced further in this session.

Own checks on run r6
====================

=====================  ======  ====================================================
Check                  Result  Figures
=====================  ======  ====================================================
clock-checks           fail    link_clk insertion 4.088 ns, skew 1.983 ns (slow),
                               skew 0.976 ns (fast); pix_clk 2.295 / 0.515 ns met;
                               clock slew 1.718 ns at worst (a link_clk clock delay
                               cell), 45 lines over 0.3 ns; trunk report 474
                               segments on Metal2 and Metal3
scan-shift             pass    every chain of the final netlist
scan-shift-fault       pass    the check fails on the cut chain and the held flop
check-targets          fail    data slew 2.841 ns at the slow corner; aging derate,
                               transition limits, TopMetal2 unused, utilization
                               (46.19% at the start, 60.34% final) and the 2:1
                               outline pass
latency                pass    twelve-cycle bound (RTL, not the layout)
four-state             pass    2,406 pixel cycles, no unknown control output
                               (synthesized netlist)
recovery               fail    listed miss (pending row late_line_recovery): 9 of 9
                               frames late after the slow frame at half its rate,
                               0 of 5 after a pixel reset (RTL, not the layout)
=====================  ======  ====================================================

The trunk nets keep their rule in the database, but the routing stages give clock
nets Metal2 to Metal5 (the leaf nets need them), so the router also ran the trunks on
Metal2 and Metal3. The trunk nets need their own layer range before the next route.

ECO stage, runs e6 and e7
=========================

The ECO stage (flow/eco.tcl, one round, its detailed route bounded to iterations 0
to 3 since commit e83a3db) read r6's routed database at 8 threads (e7) and 5 threads
(e6). Its own measure before the repair, with the flow's nominal extraction: 1,283
failing timing endpoints over both corners and both checks, and 2,185 slew and
capacitance violations. Both runs repaired alike:

- repair_design: 879 slew, 36 fanout and 30 capacitance violations found; 609 cells
  resized and 215 buffers inserted in 624 nets.
- repair_timing, setup: 921 endpoints; its estimate went from -2.825 to -0.808 ns
  with 1,197 cells sized up and 63 pin swaps, 89 endpoints left (RSZ-0062). The nets
  that repair_design changed had no extracted parasitics and were estimated with wire
  load models (EST-0027), so these figures are the stage's estimates, not sign-off's
  (which read -5.418 ns at the slow corner before the ECO).
- repair_timing, hold: 225 endpoints, -1.416 to +0.060 ns with 150 hold buffers.
- Legalization moved only the 1,980 new or resized cells (at most 173.6 um); 3,212
  nets lost their wires for rerouting.

Run e6 then stopped in the incremental global route with GRT-0183 (heap underflow on
a signal net), right after GRT-0273 had dropped the trunk rule on two trunk nets.
Commit 9baf8c0 holds the trunk nets and their cells out of the repair and takes
their rule off for the incremental global route only, putting it back before
detailed routing. Run e7 with that change passed the incremental global route
without a warning from the global router. Its detailed route then logged DRT-1010
(unsupported non-orthogonal wire) on 11 Metal2 and Metal3 nets next to the FIFO
macros' pin edges in its first iteration, and had not ended its first iteration when
the session had to land. The stage's database, and with it `make final
ECO=1` and a sign-off run on the repaired layout, are still to come.

Trial g9: trunk layers and antennas on the global route
========================================================

Run g9 is b6's clock tree database routed globally at 6 threads by a trial copy of
the global routing stage (not committed): every clock net without the trunk rule
(4,528 nets) is routed as a signal net and made a clock net again afterwards, so
that the clock layer range Metal4 to Metal5 holds only the 19 trunk nets; then the
flow's antenna check and repair_antennas run on the guides. The global route took
359 s and left 257 overflow (b6: 291). The trunk nets' guides lay on Metal4 (145)
and Metal5 (51), and on Metal1 to Metal3 (51 each), which the trial did not sort
into pin access and trunk runs. The antenna check found 258 nets over the ratio on
the guides; repair_antennas' first iteration left 165, and its rerouting had not
ended after 18 minutes when the session had to land, so the trial was stopped there.
Timing was not read. It shows that the trunk range can be held by net type in the
global route at no cost in overflow; whether antennas are cheaper on the guides is
still open.

Outcome and next
================

Run r6 is the first routed, streamed layout of the current RTL and floorplan, and
run s6 the first whole sign-off run on it. Against the first floorplan's r3 it cuts
the routing violations from 10,708 to 645, the DRC markers from 1,281 to 59 and the
LVS shorts from 151 to 39, and meets the antenna rule. What is next, in order:

- Repair antennas once in the global routing stage, on the guides, before detailed
  routing, so that the main route routes the diodes' nets in its own iterations;
  after detailed routing only a check, and a round only for the nets that remain,
  with the main route's bound.
- Give the trunk nets their own layer range (Metal4 and Metal5) in global and
  detailed routing.
- The second line store bank's pin edge (record `routing_second`), judged at global
  route.
- The ECO stage to its end on the next routed database, then `make final ECO=1 gds
  views` and a whole sign-off run on it.
