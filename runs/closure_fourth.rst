================================================
Fourth closure pass: repairs on the routed wires
================================================

This record covers the tenth session's closure work on run e17 (the ECO stage of
commits b874171 and 713f090 on r13, record ``closure_third``): how far the ECO
stage's global-route estimates miss the route, a round of antenna diodes on e17's
routed wires, the sizing and antenna round of ``flow/eco_size.tcl``, and run e18
(the ECO stage with a capacitance factor for the estimates). Figures name the run
that made them; the scratch sessions' scripts are not part of the repository and
are described here.

1. The estimate against the route (run e17)
===========================================

A scratch session read e17's database before its detailed route (the checkpoint
``5_eco_groute``), routed it globally as the ECO stage does (same layer
adjustments, leaf clock nets as signals, 15 congestion iterations) and wrote each
net's wire capacitance at the slow corner from ``estimate_parasitics
-global_routing`` with the stage's scaled wire values. A second session read e17's
routed database with the stage's scaled extraction (``5_eco_slow.spef``) and wrote
the same figure for each net. Both sides carry sign-off's factor of 1.12, so their
ratio is that of the route to the estimate. Over the 78,904 nets:

=====================  ======  ============  ======================
Estimated wire         Nets    Median ratio  Ratio of the sums
=====================  ======  ============  ======================
under 20 fF            58,126  0.660
20 to 40 fF            11,642  0.958
40 fF and more          7,346  1.107         1.192
60 fF and more          3,567  1.153         1.214
all                    78,904  0.762         1.019
=====================  ======  ============  ======================

The estimate gives the short nets more wire than they get and the long nets less.
On the nets of the worst setup path of sign-off run s17 (u_packer.tail_hot[12] to
u_packer.entry_data[61], section 5 of ``closure_third``) the route has 1.2 to 1.7
times the estimate:

==============  =========  ================  =================
Driver          Net        Estimate (fF)     Extraction (fF)
==============  =========  ================  =================
fanout62412     net62394   178.7             268.6
fanout62411     net62393   94.5              122.5
fanout62410     net62392   108.3             174.3
fanout61316     net61298   127.0             191.6
fanout61312     net61294   105.3             175.2
fanout61311     net61293   80.2              95.5
==============  =========  ================  =================

The repair of e17 sized these buffer trees for the estimate, and after the route
their drivers (buf_1 and buf_2 with fanouts of 6 to 8) drive 95 to 270 fF at slews
of 0.38 to 0.67 ns; the same trees hold most of the 928 slew pins of s17. A session
that swapped one of them (fanout61316, buf_2) for a buf_8 on the routed wires kept
the net's extracted wire (191.6 fF before and after), took the pin's slew from
0.674 to 0.179 ns, and the worst setup of the stage's extraction from -0.780 to
-0.720 ns.

2. Diodes on e17's routed wires (scratch)
=========================================

A scratch session read e17's routed database, removed the filler, ran
``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10`` on the routed
wires of the 41 nets over the ratio, placed the filler again and ran
``detailed_route`` on the database as it stood (10 iterations at most, 4 threads).
The router kept the other nets' wires, as run e13's DRT-1010 had made doubtful
(record ``closure_second``), and read e17's wires without an error:

::

   ANT before: 41 nets
   [INFO DRT-0199]   Number of violations = 764.        (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.          (iteration 4)
   ANT route rc=0 msg= 1290 s
   ANT after route: 3 nets

The route took 9 min 19 s of the session's 21 min 30 s (1,290 s, pin access and
the antenna check included), against 2 h 45 min for e17's detailed route from the
guides. A round on the routed wires is therefore cheap enough to repeat, which the
ECO stage, routing the whole block from its guides, is not. The route of this
session, though, cut six paths of the clock trunks, which its own count did not
show (section 5).

3. The sizing and antenna round (``make eco-size``)
===================================================

``flow/eco_size.tcl`` is a stage after the ECO stage (``make eco-size``, final
database with ``ECO=2``). It reads the ECO stage's database and that stage's scaled
extraction of it, and repairs on the routed wires:

1. Every pin of the block is read at both corners. The driver of each net with a
   pin over 0.54 ns (the 0.6 ns limit less the ECO stage's slew margin of 10%) is
   swapped for the next larger cell of its family, up to three rounds. Trunk, clock,
   macro and dont_touch drivers (the macro output buffers) are left alone.
2. ``repair_timing -setup`` with a margin of 0.1 ns, by sizing alone (no buffering,
   cloning, buffer removal or pin swap, since a swapped pin no longer matches the
   net's extraction), then the slew sizing once more and, where hold has less than
   0.05 ns, the hold repair.
3. Changed cells are legalized with every other cell locked, the nets on their
   pins are routed again from an incremental global route, diodes go on the routed
   wires, and ``detailed_route`` runs on the database as it stands. Up to three
   rounds of diodes and routing follow while nets break the antenna rule.
4. The database is written, then extracted and timed.

A resized cell keeps its net's extraction, so every sizing move is timed on the
wire that the net has. A delay cell of the hold repair makes a net without
extraction, which is timed without wire and so makes hold look worse than it is.

4. Run e18: the ECO stage with 1.2 more capacitance (failed)
============================================================

Commit ae91a78 (branch e18) gave the ECO stage's slow-corner estimates a further
factor of 1.2 on capacitance (1.344 in all), from the sums of section 1; the fast
corner kept 0.88. Run e18 (that stage on r13, 10 threads) read the same database
as e17 and timed it far worse than r13's own extraction, which had matched the
unfactored estimate:

=========================  ==========  ==========
Slow-corner setup (ns)     e17         e18
=========================  ==========  ==========
r13, extraction            -1.390      -1.390
global-route estimate      -1.369      -2.126
after repair_design        -1.790      -2.659
=========================  ==========  ==========

repair_design found 1,767 slew violations (e17: 627) and put 702 buffers into
1,082 nets (e17: 313 into 356). The setup repair then started on 2,281 failing
endpoints, and its first legalization ended the stage 1 h 38 min in:

::

   [INFO RSZ-0094] Found 2281 endpoints with setup violations.
          0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -2.659 |  -582.3 |  -1556.5 |  2281 | u_packer.g_entry\[0\].u_entry_gate.u_cell_fifo1_4/GATE
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 465 GRT-0232

One factor for every net also raises the 58,126 short nets that the estimate
already gives too much wire, and the stage's wire values are set per layer, not per
net length, so the factor cannot be kept to the long nets. The commit is not merged;
the long nets are sized on their routed wires instead (section 3).

5. Run z17: the round on e17
============================

The first start of the round on e17 (4 threads) sized 426 drivers for slew in its
first round (554 nets over 0.54 ns, 129 of them without a larger cell of their
family), and the setup sizing and hold repair followed:

::

   ECO size, before: setup -0.780 ns (slow), hold 0.012 ns (fast), 0.001 ns (slow); 170 failing endpoints, 1081 slew and capacitance violations
   ECO size, after the slew sizing (426 drivers): setup -0.730 ns (slow), ...; 109 failing endpoints, 120 slew and capacitance violations
   ECO size, after the setup sizing: setup -0.554 ns (slow), ...; 14 failing endpoints, 122 slew and capacitance violations
   ECO size, after the hold repair: setup -0.554 ns (slow), hold 0.051 ns (fast), 0.103 ns (slow); 14 failing endpoints, 122 slew and capacitance violations

Its detailed route stopped in the first iteration with DRT-1231 at a scan data pin
whose net the repair had changed (``u_mapper.spare[71]/SCD``), and each further
attempt in the same session stopped at another such pin. The second attempt counted
67,678 violations before the point where the first had stopped, and the third
135,356 at the same point, so a detailed route after a failed one in the same
session reads the failed one's state again. The stage now stops at the first failure.

The cause was found in the database written just before the route. The incremental
global route takes the wires of the nets that the repair changed (1,697 signal nets
had none when the repair ended, 1,495 of them on changed cells), and the antenna check
and repair after it give such nets wires made from their global routes: the wire of
``mapped_data[57]`` (the net on the stuck pin) ran through off-track points such as
(2,170.20, 841.195) um, where e17's routed wire of that net lies on the tracks. The
router read these wires as routed, which gave the violations and the pins without an
access point. The stage removes them before the route (1,477 nets in run z17).

With those wires removed, the route of the second start (8 threads) converged to
no violation in 9 iterations (20,056, 6,606, 6,225, 1,472, 487, 191, then 0) and left
12 nets over the antenna ratio; one antenna round (diodes on the routed wires and
another route) took them to 0. The stage then stopped in its own extraction:

::

   ECO size: antenna round 1, 0 router violations, 0 nets over the antenna ratio
   [ERROR STA-1670] build/flow/5_eco_size_slow.spef line 1559287, syntax error

and make removed the database that the stage had written before it. The SPEF held
link_clk's net with no connection (``*CONN`` empty, 0.118 fF). The same extraction
of the scratch database of section 2 showed the same net, and its DEF the cause:
e17 routes link_clk from the pin to the trunk root as ``Metal5 ( 500 31500 0 ) (
35520 * 200 )``, and after a route of the database this path is the single point
``Metal5 ( 500 31500 0 )``. Five more paths of trunk nets (link_clk_trunk_n7,
pix_clk_trunk_n7, n8 and n11) became single points the same way. Every such path
starts with an extended point on a wide wire of the trunk rule; the 1,666 other
paths that start with an extended point kept their segments. The router's own count
does not see the open. The stage now routes the trunk nets again from their guides
in every route of the round, and writes a copy of the routed database that make
does not remove.

The third start (14 threads) removed the trunk wires before each route. Its route of
the sizing ended after 10 iterations with 12 violations (20,099, 6,596, 6,174, 1,644,
then 12), 10 nets over the antenna ratio, and the antenna round's route again with
12, all in one place on Metal2 in u_packer:

::

   violation type: Short
           srcs: net:_17018_ net:net58066
           bbox = (595.5950, 591.4700) - (595.7150, 591.9250) on Layer Metal2
   violation type: Metal Spacing
           srcs: net:u_packer.entry_data\[543\] net:net57976
   ECO size: antenna round 1, 12 router violations, 0 nets over the antenna ratio
   Error: eco_size.tcl, 367 ECO size: 12 router violations left

The stage stopped as it should, and again left no database. It now writes its copy
of the routed database before that test, and after a route that leaves violations
it removes the wires of the nets that they name and routes once or twice more. A
fourth start with these changes (12 threads) ended its route of the sizing with the
same 12 violations in the same place; the route after the wires of the four nets that
they name were removed counted 33 there after five iterations, and the run had not
ended when this record was written. In e17 that place holds an o21ai_1 (``_59593_``,
594.24 to 596.64 um) and a nand2_1 (``_59592_``, 596.64 to 598.56 um) in the row at
589.68 um, and z17's database before the route has the same cells at the same places
and sizes, so the shorts lie between the new routes of those nets and the wires kept
around those pins. The next change is to clear every net on the pins of the cells
under the markers, not only the nets that the markers name.

6. Views and own checks on e17
==============================

e17 is the layout of this drop. Its views were made with ``make views`` (18 min at
6 threads, each Liberty view in a session of its own), and the project's checks
read it as follows.

=====================  ======================================================  ==========
Check                  Result on e17                                           Verdict
=====================  ======================================================  ==========
clock latency          link_clk 2.468 / 0.565 ns, pix_clk 2.047 / 0.353 ns     pass
                       (slow, max RC); 1.010 / 0.185 and 0.856 / 0.131 ns
                       (fast, min RC)
clock slew             0.223 ns at clock_delay64744/A (link_clk, slow)         pass
trunk report           8 breaks on 3 trunk nets, 115 segments on Metal4 (54)   fail
                       and Metal5 (61) at 0.40 um
scan shift             18 chains, 7,634 flops, 517 cycles; the fault runs      pass
                       fail on a cut chain and a held enable
targets                data slew 1.185 ns at _61489_/A_N, final utilization    fail
                       61.01%, the others pass
cell kinds             24,894 cells added, 1,974 resized                       report
hand-off check         430 ports in every view, five bad sets refused          pass
=====================  ======================================================  ==========

The trunk breaks are new against r13: the ECO stage removes every wire and routes the
trunks from their guides again, and three trunk nets came out with Metal3 runs
(43.20 um on link_clk_trunk_n9_net at worst). Their clock slew and skew stay within
the targets.

7. Open after this pass
=======================

- The sizing and antenna round has not yet given a routed database: one place on
  Metal2 in u_packer stayed short after two routes.
- Setup -0.664 ns, 928 slew pins and 41 antenna nets on e17 (run s17).
- The trunk rule on e17 (8 breaks) needs the trunks held in the ECO stage's route,
  or routed again with the trunk layers alone.
