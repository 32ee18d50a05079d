==============================
Line store channels and routing
==============================

This record covers the runs of the fourth session: the floorplan change at the line
store, the placement mode, the trunk rule in global routing, and the routing that
followed. RTL is that of commit 728159d throughout, except run p13.

Wider line store channels
=========================

Run p11 left 2,294 overflow at the west mouth of the southern line store channel
(record routing_pass). The channel was 110 um high, which gives about 420 horizontal
tracks of Metal3 and Metal5 after the global router's adjustments, and about 690 nets
passed there. The stack's bands north and south of it were 261 um high and held
cells only.

The line store channels now take the stack's height less a 70 um band at each core
edge, 301.8 um each (commit 41cb763). The outline, the rows and the starting
utilization are unchanged, since the halos do not overlap in either arrangement.

Run b3 placed this floorplan without timing-driven mode at 3 threads, repaired it
and routed it globally without a clock tree (a scratch script with the routing
stage's settings):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          395036        194573           49.25%             0 /  1 /  2
   Metal3          509230        256980           50.46%             1 /  0 /  5
   Metal4          575455        138885           24.13%             0 /  2 / 111
   Metal5          827431        157888           19.08%             1 /  0 / 14
   Total          2307152        748326           32.44%             2 /  3 / 132

The line store mouths were clear. What remained lay at the west mouth of the
northern FIFO channel (x 600 to 1,000 um, y 700 to 900 um) and beside the pins of
the second line store bank.

Timing-driven placement, run p12
================================

Run p12 is the official flow of commit 41cb763 at 8 threads, placed in timing-driven
mode as before. Repair and the clock tree closed setup (link_clk +0.13 ns, pix_clk
+0.235 ns) and hold (+0.005 ns at worst, fast corner). Global routing then ended
at 2,365 overflow (Metal4 1,821, Metal5 381, Metal3 157), nearly all of it over
and beside the northern FIFO pair (x 600 to 1,100 um, y 600 to 900 um).

Of the 945 nets in the overflowing cells there, most were repair buffer nets and
bypass nets of the FIFO stack, and the packer's word select registers and their
multiplexers stood inside the 67 um channel (u_packer.word_select at y 786 to
797 um). Timing-driven placement had pulled the packer towards the FIFO write
pins. Placed without it (b3), repair reached nearly the same slack:

=============  ================  ================
Run            link_clk WNS      pix_clk WNS
=============  ================  ================
p12 repair     -0.064 ns         0.000 ns
b3 repair      -0.076 ns         -0.061 ns
=============  ================  ================

Placement ran without timing-driven mode by default for run p14 (commit 0c0e2c4).

Trunk rule through global routing, run n1
=========================================

Run n1 routed p12's clock tree database globally with the trunk nets' double-width
rule kept. It ended at 2,396 overflow in 323 s, against 2,365 in 343 s without the
rule, and no GRT-0273 was reported. On the first floorplan the router had dropped
the rule net by net (runs g2, g3). The global routing stage now keeps it.

Placement mode, runs p14 and b4
===============================

Run p14 is the official flow of commit 0c0e2c4, placed without timing-driven mode.
Placement and repair equal b3 to the last digit. After the clock stage global
routing ended at 2,915 overflow, again over the northern FIFO pair, so the placement
mode was not the cause; the clock stage had turned b3's 132 into 2,915. Run b4 (a
scratch copy of p14 with 90 um FIFO channels, 3 threads) ended at 361. Timing-driven
placement is the default again (commit 4e9aee0).

Size gate enable from a register, run p13
=========================================

On p12 the five gating checks missed by more than on p11 after setup repair (size
gates of lanes 0 to 3 at -0.484, -0.484, -0.352 and -0.459 ns, the format gate at
-0.023 ns), and the clock stage put 31 skew buffers ahead of them. link_clk
insertion and skew at the slow corner rose to 3.235 and 1.067 ns (p14: 3.133 and
0.958 ns), against the 2.7 and 0.6 ns limits.

The RTL change of commit 427e3ca drives the four size gates' enables from
msa_capture's accept_pending register; the gearboxes copy the unit size from
msa_capture's unit_bits register one cycle after the frame decision. The sign-off
testbench (12 runs), the latency testbench, coverage (98.9% lines, 98.2% branches)
and mutants (26 of 30, 19 of 20 in control) gave the figures of RTL 728159d.
Synthesis gave 53,668 cells against 53,526.

Run p13 took this RTL through the timing-driven flow of commit 41cb763 at 4
threads. No gate needed a skew buffer, and the clock figures came inside the
limits:

=====================  ==================  ==================  ==================
Figure, slow corner    p12 (728159d)       p14 (728159d)       p13 (427e3ca)
=====================  ==================  ==================  ==================
Skew buffers           31                  24                  0
link_clk insertion     3.235 ns            3.133 ns            2.445 ns
link_clk skew          1.067 ns            0.958 ns            0.295 ns
Setup after the tree   +0.130 / +0.235 ns  -0.234 / +0.287 ns  +0.232 / +0.245 ns
Hold after the tree    +0.005 ns           -0.006 ns           +0.002 ns
Global route overflow  2,365               2,915               307
=====================  ==================  ==================  ==================

Setup is given for link_clk and pix_clk, with placement parasitics; hold is the
worst of both corners. The official build took p13's databases up to the clock
tree, since every input of those stages has the same content in commit 4e9aee0
(the stages rerun on content checksums). Global routing with the trunk rule then
ended at 261 overflow (Metal4 231, Metal5 19), 332 s at 8 threads:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          395036        209418           53.01%             0 /  1 /  5
   Metal3          509230        287493           56.46%             1 /  0 /  6
   Metal4          575455        172876           30.04%             0 /  2 / 231
   Metal5          827431        233147           28.18%             2 /  0 / 19
   Total          2307152        902934           39.14%             3 /  3 / 261

With global-route parasitics setup is -2.658 ns on link_clk and -2.328 ns on
pix_clk, and 986 pins break the slew limit. The worst link_clk path is a clock
gating check in the packer, whose wires through the buffers wire55105 to
wire55103 carry 0.35 pF with 1.4 ns of slew. The worst reset path (pix reset to
the FIFO read pointers) passes eight buffers across the stacks.

Detailed routing r4
===================

Run r4 routed the global route of p13 (commit 4e9aee0) at 14 threads. Iterations 0
to 3 took 18 to 21 minutes each; iterations 4 and 5 took 9 and 10 minutes with
about three cores busy, since the violations left lay in a few small areas:

=========  ==========  =========
Iteration  Violations  Minutes
=========  ==========  =========
0          54,632      21.3
1          28,630      18.4
2          27,615      20.4
3          3,096       19.0
4          1,369       9.0
5          1,078       10.2
=========  ==========  =========

The run was stopped in iteration 6 (1,011 violations at 70%), since the stage
could not end with its antenna rounds before the session had to land, and it keeps
no database before its end. No routed database, GDS or sign-off run came from it.
Of the 1,078 violations after iteration 5 (Metal5 shorts 315, Metal2 and Metal4
shorts 218 each, Metal2 spacing 178), 517 lay in 60 x 80 um west of the second line
store bank (x 1,500 to 1,580 um, y 480 to 560 um), and most others at the west end
of the northern FIFO pair. Both are where the bypass buffers of a channel stood: each
was placed at the mean height of its loads, which are the macros' pins, so a
channel's buffers formed one clump at the pin edge.

The bypass buffers are now spread evenly over their channel's height between the
halos, in their order of height (commit 444343c, 1,433 buffers over 16 channel
ends), and the routing stage writes its database before the antenna rounds and
bounds each antenna round to 8 iterations.

Layer adjustments, run n2
=========================

Run n2 routed p13's clock tree database globally with the adjustments 0.65, 0.50,
0.15 and 0.15 on Metal2 to Metal5 in place of 0.40, 0.30, 0.10 and 0.10. It ended
at 7,353 overflow (Metal4 6,590) after 1,312 s, against 261 after 332 s. The
adjustments are unchanged.

Spread bypass buffers, run p15
==============================

Run p15 is the official flow of commit 444343c from repair on, at 8 threads. The
1,433 bypass buffers of 740 nets were spread over 16 channel ends. Repair gave
-0.080 and -0.019 ns, and the clock stage met setup (link_clk +0.162 ns, pix_clk
+0.231 ns) with no skew buffer. One removal check missed by 0.037 ns at the slow
corner, at the asynchronous reset of fifo_bank[4].u_sram.a_data[13] (link_clk).
Global routing ended at 254 overflow (Metal4 227) in 340 s, with no cluster left at
the second line store bank:

=========================  ==============  ==============
Figure                     p13 (clumps)    p15 (spread)
=========================  ==============  ==============
Overflow                   261             254
Setup, global-route RC     -2.658 ns       -2.561 ns
Setup TNS                  -698 ns         -542 ns
Pins over the slew limit   986             821
Detoured nets              529             493
=========================  ==============  ==============

A detoured net here is one whose route guides are longer than 1 mm and 2.5 times
its half-perimeter, counted by a scratch script over the global-route database.
On p13 the longest were 5 to 6 mm for 0.6 to 1.6 mm of half-perimeter, mostly
nets that run north to south in the gap between the FIFO and line store stacks:
the packer's clock gate enables, which reach gate copies on both sides of the
FIFO, and bypass nets beside the stacks. The global router clears its last
overflow by moving such nets round the stacks, so a floorplan is judged at global
route by its detours as well as its overflow. p15 has not been routed in detail.

Wider gap between the stacks, run b5
====================================

Run b5 is a scratch copy of the flow of commit 444343c at 4 threads with the gap
between the stacks widened from 260 to 340 um and the east strip narrowed from 140
to 60 um, to give the north to south nets of the gap more tracks. Repair reached
-0.009 ns with 586 bypass nets (740 on p15), and the clock stage met setup
(+0.188 and +0.264 ns), hold (+0.014 ns) and the clock limits (link_clk 2.610 and
0.432 ns). Global routing ended at 655 overflow (Metal4 551) in 656 s, most of it at
the west mouth of the northern FIFO pair, against 254 on p15. Its detours were not
counted. The floorplan is unchanged.
