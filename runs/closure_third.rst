==================================================
Third closure pass: the ECO stage on global routes
==================================================

This record covers the ECO stage as rewritten in commit c5fd06b, its run e16 on the
routed layout r13, sign-off's view of the result (run s16), a useful-skew trial on
e16's repaired database, and run e17 of the corrected stage with its first sign-off
checks (run q17). All runs are of RTL b2bfbf7 on the ``edges`` arrangement with
130 um FIFO channels.

1. Why runs e13 to e15 could not close setup
============================================

The ECO stage of runs e13 to e15 read r13's database, extracted it, scaled the
extraction by 1.12 and 0.88 per corner and repaired on it. Its log has, ahead of each
repair command:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

With no estimate set up, every net that the repair changed (a resized driver, a new
buffer, a moved load) was timed from then on with the wire load model, that is with no
wire at all, while the nets it left alone kept their extracted values. Its estimate of
-0.417 ns at the end of the setup repair was therefore taken on wires that had lost
their capacitance, and the repair stopped sizing where the real wires still needed it.
The worst path of r13 shows what it had to repair: a buf_1 driving 97 fF, an o21ai_1
taking 1.59 ns, and a wire buffer buf_2 driving 273 fF with a slew of 0.871 ns
(record ``closure_second``, section 2).

2. The ECO stage of commit c5fd06b
==================================

The stage now makes one round in this order:

1. Clock drivers are sized up where a clock pin's slew exceeds 0.27 ns on the scaled
   extraction (the net keeps its wires, so the extraction still holds for it), and
   diodes go in for the antenna violations of the routed wires (``repair_antennas
   -iterations 1 -ratio_margin 10``), with the filler removed first.
2. Every signal wire is removed, and the whole block is routed globally as the global
   routing stage routes it (trunk nets with their rule on Metal4 and Metal5, leaf clock
   nets as signals, 15 congestion iterations).
3. ``estimate_parasitics -global_routing`` times every net, with the kit's wire values
   scaled per corner as sign-off scales the extraction (capacitance times 1.12 at the
   slow corner and 0.88 at the fast corner). Reading the extraction back over the
   estimates, so that untouched nets keep their extracted values, stopped
   repair_design with ``[ERROR EST-0104] inconsistent parasitics state`` in a first
   attempt of e16, so the estimates alone are used: on r13 they gave -1.369 ns of setup
   where the scaled extraction gave -1.390 ns.
4. ``repair_design`` (slew margin 10%), ``repair_timing -setup`` with a margin of 0.1
   ns and every move, ``repair_timing -hold`` with a margin of 0.05 ns, and
   legalization of the new and resized cells only.
5. The incremental global route of the changed nets, antenna repair on the guides as
   the global routing stage makes it (5 iterations, 20% margin), filler, and one
   detailed route from the guides (at most 11 iterations), with the DRT-1231 retry of
   the earlier stage.

A second attempt of e16 stopped with DPL-0036 on all 82 diodes of step 1, which were
legalized with the filler still in place; the filler is now removed first.

3. Run e16
==========

Run e16 is ``make eco THREADS=14`` with the stage of commit c5fd06b on r13, on an
otherwise idle machine apart from single-threaded scratch sessions. Its log gives:

::

   before the ECO: 729 failing endpoints, 2481 slew and capacitance violations, 55 nets over the antenna ratio
   before the ECO, extraction: setup -1.390 ns (slow), hold -0.021 ns (fast), 0.047 ns (slow)
   clock slew 0.301 ns on clock_delay_net64726: clock_delay64744 sg13g2_buf_2 -> sg13g2_buf_4
   [INFO GRT-0015] Inserted 82 diodes.
   ECO: wires removed from 77766 nets
   Total          2315052        797046           34.43%             0 /  0 /  0
   global-route estimates: setup -1.369 ns (slow), hold -0.020 ns (fast), 0.093 ns (slow)
   [INFO RSZ-0039] Resized 414 instances.
   [INFO RSZ-0038] Inserted 313 buffers in 356 nets.
   after repair_design: setup -1.790 ns (slow), hold -0.020 ns (fast), 0.093 ns (slow)
   [INFO RSZ-0059] Removed 93 buffers.
   [INFO RSZ-0040] Inserted 354 buffers.
   [INFO RSZ-0051] Resized 1152 instances: 1151 up, 1 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 355 instances.
   after the setup repair: setup -0.674 ns (slow), hold -0.020 ns (fast), 0.093 ns (slow)
   [INFO RSZ-0032] Inserted 39 hold buffers.
   after the hold repair: setup -0.674 ns (slow), hold 0.051 ns (fast), 0.155 ns (slow)
   ECO: 2196 new or resized cells
   ECO: antenna check on the guides: 194 nets over the ratio
   ECO: after antenna repair on the guides: 0 nets over the ratio
   ECO: antenna diodes: 633

The global route of the whole block left no overflow, the first global route of this
RTL without one (b13 had 1). repair_design made setup worse (-1.369 to -1.790 ns) by
its slew buffers, and the setup repair then took it to -0.674 ns with 12 endpoints
left below its margin, line_event the worst. The antenna repair on the guides inserted
107 jumpers and 144 diodes over four rounds.

The detailed route converged to no router violation in iteration 9, at 12 to 14
threads (the ECO took 14, the scratch sessions of section 6 one more):

=========  ===========  ========  ===========
Iteration  Violations   Time      r13
=========  ===========  ========  ===========
0          48,044       29:40     45,990
1          27,647       25:21     24,428
2          25,543       30:19     22,785
3          1,495        16:23     1,412
4          116          3:17      38
5          56           1:53      1
6          34           0:53      1
7          2            0:08      0
8          2            0:05
9          0            5:06
=========  ===========  ========  ===========

The stage took 8,738 s. Its last lines were:

::

   ECO: 50 nets over the antenna ratio after the route
   ECO: 874 failing endpoints, 3100 slew and capacitance violations, 8352 s
   after the ECO, extraction: setup -1.746 ns (slow), hold 0.018 ns (fast), -0.014 ns (slow)

That timing line is wrong. ``adjust_rc`` keeps its factor for the next extraction:
a scratch session on e16's final database extracted it, scaled it 1.12 and 0.88 as
the stage does, extracted again and scaled 1.12, and net62052 came out at 0.1156 pF
(nominal), 0.1295 (1.12), 0.1017 (0.88), 0.1156 (again nominal) and 0.1471 pF, that
is 1.12/0.88 of the extraction. With the factor set back to 1 before the second
extraction the same sequence gave 0.1295 pF. Timed with the right factors e16 has:

::

   e16 scaled extraction: setup -1.090 (slow), hold 0.018 (fast), 0.040 (slow)
   failing setup endpoints slow: 264
   slew violations: 1176, cap: 0

against -1.390 ns and 2,481 slew and capacitance violations on r13 by the same
measure.

``make final gds ECO=1`` then stopped in the GDS stream's own via count (522,877
vias counted in the DEF, 648,533 streamed). The DEF of e16 holds its wires as long
paths with stacked vias and routes over several lines, which the count's rule (the
name after a point) missed; commit 2d27b38 reads the DEF as a token stream, which
gives 648,533 on e16 and 654,246 on r13, each equal to the streamed count, and the
check still refuses a DEF with undefined vias (648,533 against 643,767).

4. Sign-off on e16 (run s16)
============================

Run s16 is ``signoff run signoff/edp_unpacker.toml -j 8`` on e16's final database
and GDS (41 minutes, not recorded into ``runs/signoff.csv``). Its verdict:

::

   SIGNOFF FAIL edp_unpacker (not signed off): 24 passed; failed: routing, drc, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

========================  ===========================  ============================
Check                     s13 (r13)                    s16 (e16)
========================  ===========================  ============================
setup, func, slow         -1.278 ns, 387 endpoints,    -0.996 ns, 186 endpoints,
                          -88.78 ns in all             -63.68 ns in all
worst setup path          u_packer.word_head[9] to     u_packer.tail_hot[3] to an
                          fifo_bank[1] write data      entry clock gate's enable
hold                      +0.0005 ns                   +0.029 ns (shift, fast)
slew over 0.6 ns (slow)   2,036 pins, 1.296 ns         1,057 pins, 1.817 ns
slew (typical / fast)     22 / 0 pins                  49 / 9 pins
antenna                   57 nets                      50 nets (201 to 500 against
                                                       200; 39 on Metal4)
routing                   0                            14,715 Min_Area Metal2, 3,224
                                                       Metal3, 934 Metal4, 44
                                                       spacing, 1 NS_Metal
drc                       0                            2 M2.a, 20 M2.b
lvs, clocks, gatesim,     pass                         pass
equiv, crossings, rtl
power                     67.47 mW                     67.87 mW
wire                      5.83 m                       5.87 m
========================  ===========================  ============================

The router had counted no violation, and sign-off's routing check counted 18,918.
The cause is the stage's order: it wrote its database after the post-route
extraction, and ``extract_parasitics`` orders every wire again. A scratch session
read r13's routed database, wrote its DEF, extracted it and wrote the DEF again: the
routes went from 1,367,830 NEW segments and 149,692 RECT patches to 116,657 and 0.
The router's min-area patches were lost, and with them the routing and DRC of e16.
The routing stage writes its database before it extracts, which is why r13 is clean.
This is also the long-path DEF that the GDS count had not read.

The worst slew (1.817 ns) is on net67526, a buf_1 (fanout67544, new in e16) driving
1,124 um of wire to eight loads, one of them a scan data input. On the repaired
database before routing, with global-route estimates, that pin already read 1.10 ns
and 185 pins were over the limit: the timing repair's moves came after
repair_design and left them.

Setup improved by 0.28 ns and by half the endpoints, and the global-route estimate
(-0.674 ns) was 0.42 ns better than the routed result (-1.090 ns by the stage's own
measure). On the worst path the routed nets carry 20 to 40% more capacitance than the
same nets of r13 with 2 to 10% more length (net60927: 0.404 pF nominal for 2,569 um
against 0.326 pF for 2,333 um).

5. Run e17
==========

Commit b874171 changes the stage in four places: the database is written before the
post-route extraction, ``adjust_rc`` is set back to 1 before each extraction,
repair_design runs once more after the timing repair, and the setup margin is 0.3
ns, as in the clock tree stage, for the 0.42 ns by which e16's estimate missed. Run
e17 is ``make eco THREADS=12`` with this stage on r13, in a build folder of its own.

The first start stopped at once with ``[ERROR RCX-0004] Design not loaded``, since
``adjust_rc`` needs an extraction; commit 713f090 sets the factor back only after a
first one. The second start repeated e16 up to repair_design (the same figures), and
then:

::

   [INFO RSZ-0051] Resized 2006 instances: 1990 up, 16 up match, 0 down, 0 VT
   [INFO RSZ-0040] Inserted 522 buffers.
   after the setup repair: setup -0.893 ns (slow), hold -0.020 ns (fast), 0.093 ns (slow)
   after the hold repair: setup -0.893 ns (slow), hold 0.051 ns (fast), 0.155 ns (slow)
   [INFO RSZ-0034] Found 20 slew violations.
   after the second repair_design: setup -0.893 ns (slow), hold 0.051 ns (fast), 0.155 ns (slow)
   ECO: 3005 new or resized cells
   ECO: antenna check on the guides: 181 nets over the ratio
   ECO: after antenna repair on the guides: 0 nets over the ratio
   ECO: antenna diodes: 639

With the margin of 0.3 ns the setup repair worked on 1,748 endpoints instead of
1,426, sized 2,006 cells and inserted 522 buffers (e16: 1,152 and 354), and ended
with a worse worst slack on its own estimate (-0.893 against -0.674 ns, line_event
both times) and 121 endpoints below its margin. The margin is therefore not what
closes the gap between estimate and route. The second repair_design found 20 pins
over the slew limit on this run's global route. The detailed route started at
12:25 at 12 threads.

The detailed route converged to no router violation in iteration 8:

=========  ===========  ========
Iteration  Violations   Time
=========  ===========  ========
0          47,483       35:49
1          26,863       25:12
2          25,011       24:40
3          1,766        16:31
4          179          6:43
5          55           2:28
6          20           0:22
7          20           0:21
8          0            11:49
=========  ===========  ========

The stage took 10,384 s (detailed route 2:04:04 at 12 threads, beside CI for its
first half). Its last lines, now with the right extraction factors:

::

   ECO: 41 nets over the antenna ratio after the route
   ECO: 170 failing endpoints, 1081 slew and capacitance violations, 9907 s
   after the ECO, extraction: setup -0.780 ns (slow), hold 0.012 ns (fast), 0.001 ns (slow)

The final DEF keeps the router's patches (1,360,784 NEW segments and 142,133 RECT
patches), and the GDS stream counts 649,912 vias in the DEF and in the GDS.

Run q17 is ``signoff run --only antenna,electrical,slack -j 14`` on e17's final
database (6 minutes). Routing, DRC, LVS and the rest were not run on e17 in this
session.

========================  ===========================  ============================
Check                     s16 (e16)                    q17 (e17)
========================  ===========================  ============================
setup, func, slow         -0.996 ns, 186 endpoints,    -0.664 ns, 135 endpoints,
                          -63.68 ns in all             -27.76 ns in all
worst setup path          u_packer.tail_hot[3] to an   u_packer.tail_hot[12] to
                          entry clock gate's enable    u_packer.entry_data[61]
hold                      +0.029 ns                    met (only setup fails)
slew over 0.6 ns (slow)   1,057 pins, 1.817 ns         928 pins, 1.181 ns
slew (typical / fast)     49 / 9 pins                  7 / 4 pins (0.780 / 0.641
                                                       ns at an entry gate's enable)
antenna                   50 nets                      41 nets
========================  ===========================  ============================

Against r13 (s13: -1.278 ns at 387 endpoints, 2,036 slew pins, 57 antenna nets)
e17 halves the setup miss and the slew count.

Run s17 is the whole ``signoff run signoff/edp_unpacker.toml -j 14 --record`` on
e17's final database and GDS (23 minutes; its figures are in ``runs/signoff.csv``):

::

   SIGNOFF OPEN edp_unpacker (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing (0 violations, 5.89 m of wire), DRC (0 markers of the kit's deck, extra
rules left out above 10,000 cells), LVS, clocks, crossings, equivalence, rtl,
gate-level simulation, power (68.14 mW), IR drop and the mutant and coverage checks
pass; setup (-0.664 ns), slew (928 pins) and antennas (41 nets) stay open under
their pending rows, and hold is met (+0.025 ns). No check fails. The views, the
project's own checks and the hand-off set were not made from e17 in this session.

7. Open after this pass
=======================

- Setup: the worst endpoints after the repair are line_event (room as a launch point
  of over 5 ns) and the enables of clock gates (u_packer's entry gates and their
  copies at the FIFO banks, u_msa.u_format_gate). On e16's worst path the enable
  comes from u_packer.tail_hot through fifteen buffers and gates with loads of up to
  538 fF, against a gate clock 1.0 ns earlier than the launch register's. Useful skew
  helps the registers (section 6), not these gates.
- The global-route estimate is 0.4 ns better than the route on the worst paths,
  where routed nets carry 20 to 40% more capacitance than the same nets of r13.
- Antennas: 50 nets after e16's route (median ratio 251, 39 on Metal4), most of
  them bypass and repair buffer nets that cross the block; diodes placed for the
  guides with a 20% margin do not cover the routed Metal4 runs.
- Useful skew in the stage needs the hold repair to run after it without EST-0104.

6. Useful skew on e16's repaired database (scratch)
===================================================

A scratch session read e16's database before its detailed route (``5_eco_groute``),
routed it globally (five congestion iterations) and timed it with the scaled
estimates: -0.655 ns, 75 failing endpoints. Of the worst ones, line_event (-0.655
ns, +5.489 ns as a launch point), header1[61] (-0.329, +4.999), fifo_bank[4]'s write
data (-0.253, +5.957) and beat_data (-0.312, +5.273) have room as launch points;
u_msa.u_format_gate (-0.522) and the entry clock gates of u_packer (to -0.149) are
clock gate enables, which a later capture clock does not help.

A planning step written for the stage found 241 endpoints below 0.1 ns, 59 clock
nets where a delay cell fits (the capture pin's arrival stays at or below the latest
register clock arrival of its clock, link_clk 2.636 ns, so neither insertion nor
skew grows) and 77 registers without room. Inserting the 59 sg13g2_dlygate4sd1_1
with ``insert_buffer`` inside the incremental global route stopped with
``[ERROR EST-0104] inconsistent parasitics state`` at the second insertion, and so
did the hold repair after the cells were put in by odb. With the scratch global
route at 15 congestion iterations (-0.601 ns before the step), the cells put in by
odb, ``global_route -end_incremental -allow_congestion`` and the estimates made
again, the session read:

::

   useful skew: 270 endpoints below 0.1 ns, 64 groups, 88 without room
   useful skew: latest register clock arrival of link_clk 2.633 ns
   useful skew: 64 groups, 64 sg13g2_dlygate4sd1_1 cells
   after the delay cells: setup -0.601 (38 endpoints), hold fast -0.054, hold slow -0.064

The delay cells halve the failing endpoints (75 in the first scratch route, 38
after), and leave the worst endpoint, a clock gate's enable, where it was; hold
drops by 0.02 to 0.16 ns. The hold repair after them stopped again with EST-0104
once the incremental route was started. Two more scratch sessions put the cells in
by odb and routed the whole block globally again before the estimates, one with and
one without an incremental route open while the cells went in:

::

   after the delay cells: setup -0.756 (26 endpoints), hold fast -0.057, hold slow -0.086
   after the delay cells: setup -0.913 (42 endpoints), hold fast -0.055, hold slow -0.086

and the hold repair stopped with EST-0104 in both, so cells made outside the repair
commands leave the estimates inconsistent however the global route is made again.
A new global route of the whole block also moves the worst slack by up to 0.3 ns
(-0.601 to -0.913 ns), more than the step's own effect on it, so these sessions do
not show that the step helps the worst path. The step is not in the flow, and the
clock gate enables need a repair of their own.
