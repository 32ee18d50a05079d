=====================================================
Fifth closure pass: the sizing round routed, and z18
=====================================================

This record covers the eleventh session's closure work: the fifth start of run z17
(the sizing and antenna round of ``flow/eco_size.tcl`` on e17, record
``closure_fourth``), which gave the first routed database of that round, its views,
checks and whole sign-off run, and run z18 (the same round with buffers for the
nets that sizing cannot fix and the trunks routed from the main route's guides).
Figures name the run that made them. The scratch sessions' scripts are not part of
the repository and are described here.

1. Run z17, fifth start: the router's later iterations
======================================================

The fourth start (record ``closure_fourth``, section 5) routed the sizing to 12
violations in one place on Metal2 in u_packer, and the re-routes of the nets that
the markers name did not clear them. Read again, the route's own counts show why:

::

   0th optimization 20099   4th optimization   532   8th guides tiles  12
   1st optimization  6596   5th optimization   121   9th guides tiles  12
   2nd optimization  6174   6th optimization    42  10th guides tiles  12
   3rd optimization  1644   7th guides tiles    13

The count stood at 12 from iteration 7 to the end of the stage's bound of 10 (the
bound of the main route and of the ECO stage, where an iteration takes 10 minutes
or more), while the router's later iterations, with wider rip-up and higher marker
costs, were never reached. A probe of the database before the route showed that
two of the four nets in the markers (net58066 and net57976, nine pins each) only
pass through that place; the shorts lie at the pins of ``_59593_`` (o21ai_1) and
``_59592_`` (nand2_1), whose net ``_17018_`` joins them.

The stage's bound is now 40 iterations (commit 9183dce), and a re-route after
violations also clears every net on the pins of the cells within 2 um of a marker.
The fifth start (14 threads, 2,762 s for the whole stage) ran the same first ten
iterations to 12 and cleared them in iteration 11, the router's first
stubborn-tiles iteration:

::

   [INFO DRT-0195] Start 11th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   ECO size: route of the sizing, 0 router violations, 10 nets over the antenna ratio
   ECO size: antenna round 1, 0 router violations, 0 nets over the antenna ratio
   ECO size, after the round, extraction: setup -0.568 ns (slow), hold 0.037 ns (fast),
     0.110 ns (slow); 28 failing endpoints, 120 slew and capacitance violations

The re-route of the markers' nets was not needed. On the stage's own extraction
(scaled 1.12 and 0.88), setup is -0.568 ns at 28 of 16,036 endpoints (e17's
extraction before the round: -0.780 ns at 170), all in link_clk, and hold +0.037 ns
at the fast corner. z17 is the first database of the round, and the layout of this
pass's drop.

2. Views, own checks and sign-off on z17
========================================

``make final gds views ECO=2`` (6 threads) made the final database, GDS and views of
z17 in about 18 minutes, each Liberty view in a session of its own. The whole sign-off
run w17 (``signoff run signoff/edp_unpacker.toml --record -j 6``, about 25 minutes, recorded in
``runs/signoff.csv``) ended:

::

   SIGNOFF FAIL edp_unpacker (not signed off): 26 passed; failed: antenna; open: slack,
     electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row edp_unpacker:antenna: remove the row
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.40013 ns (at least 0),
             lane[3].u_decode.lane_used$_DFF_PN1_/Q to header1[61]$_DFF_PN0_/D;
             17 of 16244 endpoints miss, by 3.113 ns in all
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 111 pins over; worst _62415_/A_N 0.7798 ns

No net breaks an antenna rule any more, so the antenna check failed only on its
pending row, written for e17's 41 nets. With the row removed (commit af67b10), the
whole run again (x17, ``-j 14``, about 20 minutes, recorded) gave the same figures and
ended ``SIGNOFF OPEN edp_unpacker (not signed off): 27 passed; open: slack,
electrical``. Routing (0
violations, 0 opens, 0 shorts), DRC, LVS, clocks, crossings, equivalence,
gate-level simulation, power (68.18 mW) and IR drop (0.38%) pass. Hold is met by
+0.051 ns at the fast corner, setup at the typical corner by +2.460 ns.

The worst setup path runs from ``lane[3].u_decode.lane_used`` through 41 cells (18 of
them buffers, 4 inverters) to ``header1[61]``. Its launch clock arrives at 2.121 ns
through the configuration clock gate, the capture clock at 1.809 ns through the
header registers' format gate, so the path loses 0.31 ns to skew on top of 7.06 ns of
data delay. On the database before z17's route (scratch session, e17's extraction),
the 15 registers on the format gate's clock had +0.18 ns of setup on their outputs:
delaying their clock would move no more than that.

The project's checks on z17 gave the following results.

=====================  ======================================================  ==========
Check                  Result on z17                                           Verdict
=====================  ======================================================  ==========
clock latency          link_clk 2.465 / 0.566 ns, pix_clk 2.048 / 0.360 ns     pass
                       (slow, max RC); 1.009 / 0.185 and 0.856 / 0.134 ns
                       (fast, min RC)
clock slew             0.223 ns at clock_delay64744/A (link_clk, slow)         pass
trunk report           8 breaks on 3 trunk nets (Metal3 up to 47.52 um on      fail
                       link_clk_trunk_n9_net); 128 segments on Metal4 (62)
                       and Metal5 (66) at 0.40 um, pin access aside
scan shift             18 chains, 7,634 flops, 517 cycles; the fault runs      pass
                       fail on a cut chain and a held enable
targets                data slew 0.783 ns at _62415_/A_N, final utilization    fail
                       61.24%, the others pass
cell kinds             24,983 cells added (736 hold buffers, 706 diodes),      report
                       2,045 resized
hand-off check         430 ports in every view (602 arcs in func, 608 in       pass
                       shift), five bad sets refused
=====================  ======================================================  ==========

The trunk breaks are those of e17: the round routes the trunks again from the guides
that the ECO stage's global route gave them.

3. Run z18: buffers for what sizing leaves, trunks from the main route's guides
===============================================================================

Two causes of what z17 leaves were read on the database before z17's route (scratch
session on z17's checkpoint with e17's extraction):

- Slew: after three rounds of sizing, 132 nets stay over 0.54 ns because their
  drivers have no larger size of their family. At 0.6 ns these are 50 nets, driven
  by and4_2 (9), o21ai_1 (13), nand4_1 (11), nand3_1 (5), a221oi_1, nor2_2, nor4_2
  and a21oi_2 gates and one buf_16, most of them with one or two loads on a long
  wire. Sizing cannot reach them; a buffer can.
- Trunks: the guides that the ECO stage's global route gave link_clk_trunk_n9_net
  run on Metal3 (21.6, 50.4 and 14.4 um) and Metal2 (36.0 um), and e17's route and
  z17's follow them; in r13's database (the main route) the same net has guides
  on Metal4 and Metal5 only, up to the pins' stacks, and no trunk cell has moved
  since (the 23 trunk nets' pins are at the same places and of the same cells in
  r13 and in z17's database before the route).

The stage of run z18 adds two steps to z17's: ``repair_design -slew_margin 10``
after the slew sizing (the extraction finds the nets, and the buffers are placed by
the resizer's own wire estimates), and the trunk nets' guides copied from the main
route's database (``5_route.odb``, read in a second database of the same session)
before the route. The setup sizing, hold repair, route and antenna rounds are z17's.
The scratch session showed that ``odb::dbGuide_create`` copies r13's guides onto all
23 trunk nets.

The first start (8 threads) inserted 116 buffers in 140 nets (132 slew and 8 fanout
violations found) and came to setup -0.554 ns at 14 endpoints before the route, as
z17, with 68 slew and capacitance violations on the extraction (the nets that the
buffers split keep their whole extracted wire until the next extraction, so this
count is high). It showed that the incremental global route no longer took the
wires of the changed nets after repair_design (1,597 of 1,735 still had theirs),
so that the list of nets without wires, taken before the stage removes those wires
itself, missed them; it was stopped before its route. The second start took the
list after that removal, and its route stopped in the first iteration:

::

   [ERROR DRT-1231] Pin fanout57682/X does not have access point
   [ERROR DRT-1231] Pin _47488_/A1 does not have access point

Neither cell nor any cell within 3 um of it had changed, and both nets had wires,
but in the database before the route net57664's wire had 1,018 entries against 390
in e17: a wire made from its global route, as in z17's second start, on a net that
the incremental global route or the antenna repair had routed again. 3,467 nets had
a wire that differs from e17's, against 1,735 nets on changed cells. The stage now
notes every net's wire before the incremental global route ends, and before the
route removes every wire that is new or differs from the noted one.

The third start (8 threads) removed 5,174 such wires and stopped in the first
iteration of its route with another pin without an access point:

::

   [ERROR DRT-1231] Pin _68100_/A1 does not have access point

``_68100_`` (a22oi_1) had not changed and its net ``net58593`` kept its wire, but the
cells below it, ``bypass_507`` and ``wire53987``, had been sized from buf_8 to buf_16;
the pin lies 1.71 um from bypass_507. The stage now also routes again every net on a
pin of an unchanged cell within 2.5 um of a changed one (7,955 nets in the fourth
start). The fourth start (12 threads) removed those wires before the incremental
global route ended, which then routed them all again: it was still in
``global_route -end_incremental`` after 16 minutes, against about 3 in the third start,
and was stopped. Their pins have not moved, so their guides stand; the fifth start
removes their wires only after the global route and the antenna repair.

The fifth start (12 threads, script on branch ``z18``, commit f2a0a31, not merged)
removed 5,174 wires made from global routes and then the wires of 6,397 nets beside
changed cells, so that about 11,500 nets were routed among the kept wires. Its route
did not converge as z17's had:

::

   iteration       0        1        2        3
   z18        70,324   35,514   31,422   16,087   (about 25 minutes an iteration)
   z17        20,099    6,596    6,174    1,644
   e17        47,483   26,863   25,011    1,766   (ECO stage, whole block)

It was stopped after iteration 3, 1 h 50 min into the stage, since at that rate its
route and antenna round would not have ended inside the session. Of the 15,087
violations in the iteration's report, 12,453 are on Metal2 (10,000 shorts and 5,087
spacing violations in all), and 5,114 lie in one 200 um square at 400 to 600 um in x
and y, with most of the rest in the squares beside it: the packer's region, where the
sizing changed most cells and the neighbour rule took most nets out. Routing that
many nets again among fixed wires in the block's densest region is what the rule
cost; the next form should take out only the nets on pins that the router finds
without an access point (in a session of its own, since a second route after a
failed one in the same session reads the failed one's state), or route a whole window
of the packer's region again from its guides.

4. Open after this pass
=======================

- Setup -0.400 ns at 17 endpoints and 111 slew pins on z17 (run w17). The worst
  setup paths are long logic paths to the header registers with the capture clock
  ahead of the launch clock, which the round's repair by sizing left.
- The trunk rule (8 breaks on 3 nets): the ECO stage's trunk guides, which z18
  replaces with the main route's.
- Run z18 has not given a routed database: its fifth start stopped with 16,087
  violations after iteration 3 (section 3). Its buffers for the 50 slew nets and its
  trunk guides from the main route stand on branch ``z18``.
- The worst setup paths start at ``lane[3].u_decode.lane_used``, a register that
  synthesis made of ``LANE < lanes``, the lane count from CTRL. After a change of the
  lane count the link side drops units until a frame start after a new complete MSA
  capture (edp_unpacker interface, section 6.1), so the header registers should not
  take a value from it for many cycles. A multicycle path from it, with a testbench
  assertion that holds the header registers' loads off for that many cycles, would
  answer these paths at their cause; it changes the SDC, which every stage from the
  floorplan on reads, so it needs a whole new flow run. This comes from reading the
  interface and that line of the RTL only; the hold-off in cycles has not been
  measured and nothing of it has been tried.
