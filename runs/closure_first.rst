=========================================
First closure pass of the frozen RTL
=========================================

This record covers the routing stage's changes for review findings I4 and I5, the
causes found for I6 and for the VDD to VSS short of run s6, and the first closure run
of RTL b2bfbf7 on the ``edges`` arrangement (record ``floorplan_data_flow``).

1. Trunk layers and antennas at global route
============================================

Run r6's trunk report found 474 trunk segments on Metal2 and Metal3. The global router
applies its clock layer range to every net of type CLOCK, and the stage gave that range
Metal2 to Metal5, since the leaf nets alone overflowed through 30 iterations when held
to Metal4 and Metal5. From commit fda6ba9 the leaf clock nets are typed SIGNAL for the
global route and the antenna repair and typed CLOCK again before the database is
written, so that the clock range (Metal4 and Metal5) holds the 19 trunk nets only.
Detailed routing follows the guides. On b6's clock tree database (trial g11) the trunk
guides lie on Metal4 (145 boxes) and Metal5 (51), with one box on each of Metal1 to
Metal3 at each pin for access, and the overflow fell from 291 to 257.

Antennas are now repaired on the guides, so that the diodes are placed before detailed
routing, and the routing stage only checks them. In r6 each repair round after detailed
routing reran the router's first passes and raised its count from 420 to 2,586. The
first trial on the guides (g10) ran ``repair_antennas`` without ``-allow_congestion``,
and its incremental reroute of 18,116 nets was still in the maze router
(``FastRouteCore::mazeRouteMSMD``, one thread) after 25 minutes in the 257 overflow, so
it was stopped. With ``-allow_congestion`` (g11) the repair ended in 229 s:

::

   antenna check on the guides: 258 nets over the ratio
   [INFO GRT-0302] Inserted 119 jumpers for 93 nets.
   [INFO GRT-0015] Inserted 213 diodes.
   [INFO GRT-0009] rerouting 18116 nets.
   [INFO GRT-0012] Found 76 antenna violations.
   [INFO GRT-0015] Inserted 55 diodes.
   antenna repair: 229 s, 0 nets left over the ratio
   antenna diodes: 275

g11's setup with global-route parasitics was -1.955 ns (link_clk) and -1.697 ns
(pix_clk), against b6's -1.762 and -1.669 ns.

2. The late link_clk branch (finding I6)
========================================

On r6's final database with the flow's SPEF, u_packer.g_entry[14].age[2] is clocked at
4.088 ns through the crossbar tap. Its clock path, from the hold report of that flop:

::

   link_clk_tap_crossbar/X (sg13g2_buf_8)          0.785
   clock_delay67132/X (sg13g2_buf_2)                1.224
   clock_delay67133/X (sg13g2_buf_2)                1.477
   clock_delay67134/X (sg13g2_buf_2)   0.486 pF     2.530   slew 1.531
   clock_delay67135/A                               2.960   slew 1.718
   clkbuf_3_7__f_link_clk_tap_crossbar_net_regs/X   4.086

The delay chain is one of the latency balancing chains of the clock tree stage, spread
on a straight line from the crossbar tap (613.9, 612.4 um, west of the FIFO stack) to
the root of a leaf tree in the gap east of the stack (1,450.6, 623.7 um). Its stages were
legalized into the FIFO channel at y 457.4 um, and the hop from clock_delay67134
(1,114.6 um) to clock_delay67135 (1,363.2, 631.3 um) has 423.5 um of half-perimeter. The
global route of b6 gave that net 2,930 um of guides: the channel's east mouth was full,
so the router took the clock net round the stack, and a buf_2 then drove 0.486 pF. In
b6's global route 15 clock nets had guides over 200 um and twice their half-perimeter,
and the 7 longest are this chain and the crossbar tap's branches. The cause is a
clock net detoured round congestion at a FIFO channel's mouth, which the arrangement of
``floorplan_data_flow`` removes; the setup path's 2.04 ns slew and the hold misses on
u_packer's scan inputs both follow from that one net.

3. The VDD to VSS short of s6
=============================

Sign-off's LVS check listed one short between VDD and VSS among its 39. The router's
report of r6 holds 58 signal nets shorted to a supply, and 14 of them to both, on
Metal4 at macro pin edges: the FIFO pins at y 492 and 790 um and the second line store
bank's at y 511 to 518 um, where the SRAMs' own supply pins (``VDD!``, ``VSS!``, upright
on Metal4) stand beside the signal pins. A signal net touching both supplies joins them
in the extracted netlist. The short is therefore a result of the router's open shorts at
congested pin edges, not of the power grid, and it leaves with them.

4. Closure run b12
==================

Run b12 is the flow of commit 436f608 on RTL b2bfbf7 with the ``edges`` arrangement,
from synthesis to global routing at 10 threads (placement 1,474 s, repair 307 s, clock
tree 913 s, global route 381 s, antenna repair 106 s). Synthesis gives 53,859 cells. The
outline is the frozen one (333 rows, 46.34%). Scan stitching holds 62 synchronizer
stages back from chain ends, and sign-off's crossings check passes on the placed
database (10 of 10 items, with a copy of the configuration that reads 4_place.odb). The
floorplan check passes (18 chains, 7,634 flops).

The figures are given in the following table. Setup is at the slow corner with the grade
derates.

=============================  ==================  ==================
Figure                         b9 (RTL 427e3ca)    b12 (RTL b2bfbf7)
=============================  ==================  ==================
Setup after repair, link/pix   0.000 / -0.091      -0.140 / 0.000
Setup after the tree           +0.204 / +0.249     -0.420 / +0.308
Hold after the tree, worst     +0.038              +0.025
link_clk insertion / skew      2.414 / 0.350       2.397 / 0.344
pix_clk insertion / skew       2.052 / 0.241       2.135 / 0.251
Global route overflow          13                  264
Setup at global route          -0.620 / -0.582     -1.222 / -0.537
Pins over the slew limit       181                 266
Detoured nets                  79                  130
Clock nets detoured            not counted         3
Antenna nets left, diodes      2, 467              4, 358
=============================  ==================  ==================

The overflow lies in the southern FIFO pair's channel and at its pin edges (x 600 to
1,400 um, y 300 to 500 um; 202 of it vertical), where b9 had 11 of its 13. The synthesized
netlist grew by 191 cells (53,668 to 53,859), 80 of them in the FIFO writer, and the
channel, already at its limit in b9, overflows. Whether the new cells or the placement's
own variation tipped it was not separated. The worst setup at global route
is at fifo_bank[1]'s inputs (-1.222 ns, 5 endpoints) in that channel and at the header
registers (-0.969 ns, from u_link_reset.stage[1]). The one setup miss after the tree
(-0.420 ns, lane[3].u_decode.lane_used to line_event) is left to the repair after
routing. The trunk guides lie on Metal4 (171 boxes) and Metal5 (61), with pin access
boxes on Metal1 to Metal3 (58 each), and 3 clock nets have guides over 200 um and twice
their half-perimeter, against 15 on b6.

Detailed routing was not started on b12, since its global route is not free of
overflow.

Cells added after synthesis (``make cell-kinds`` on b12's global-route database) are
split by kind in the following table.

=======================  ======
Kind                     Cells
=======================  ======
repair buffers           13,949
clock buffers            3,752
ties                     2,483
bypass buffers           1,188
hold buffers             705
port buffers             404
macro output buffers     399
clock gate copies        358
antenna diodes           358
total                    23,596
=======================  ======

In addition, 7,634 flops were replaced by scan flops and 1,471 cells were resized. Of
the repair buffers, 10,227 come from fanout repair, 2,993 from long-wire repair, 367
from slew repair and 338 from setup rebuffering. The fanout repair follows the
Liberty fanout limit of 8, so every net with more loads gets a buffer tree. The wire
repair and the bypass buffers are the wire-length share. Each tie drives one load, as
the floorplan splits them.

5. FIFO channel trials
======================

Three ways out of b12's overflow were tried. Run g12 is b12's clock tree database
through the global routing stage with 50 congestion iterations in place of 15 (3
threads). It ended at 293 overflow after 1,734 s, so more iterations do not clear the
channel, and it was stopped in its antenna repair. Runs b13 and b14 are the flow of
commit 148f07a on b12's netlist with FIFO channels of 130 and 150 um
(``FIFO_CHANNEL``), at 6 threads each from the floorplan on. The stack then ends 182
and 142 um below the core's north edge, and the frozen outline stays (333 rows, 46.27%
and 46.34%). Run b15, 170 um at 3 threads, was stopped in its placement to free the cores once
b13 had reached global routing.

=============================  ===============  ===============  ===============
Figure                         b12 (110 um)     b13 (130 um)     b14 (150 um)
=============================  ===============  ===============  ===============
Placement estimate, overflow   5,167            4,481            5,357
Setup after repair, link/pix   -0.140 / 0.000   -0.139 / -0.015  -0.283 / -0.035
Setup after the tree           -0.420 / +0.308  -0.286 / +0.256  -0.579 / +0.297
Hold after the tree, worst     +0.025           +0.038           +0.010
link_clk insertion / skew      2.397 / 0.344    2.406 / 0.274    2.454 / 0.366
pix_clk insertion / skew       2.135 / 0.251    2.088 / 0.195    2.105 / 0.191
Global route overflow          264              1                25
Setup at global route          -1.222 / -0.537  -0.902 / -0.721  -1.218 / -0.341
Setup TNS at global route      -85.0            -113.4           -56.3
Pins over the slew limit       266              201              186
Detoured nets                  130              78               103
Clock nets detoured            3                5                5
Antenna nets left, diodes      4, 358           10, 394          3, 403
=============================  ===============  ===============  ===============

b13's one overflow is a vertical edge at (734.4, 943.2 um), at the northern FIFO pair.
b14's 25 show that the channel height is not the only factor: the placer's spread
of the FIFO writer and the packer varies from run to run, and 150 um gave the placer
more room in the channels without less demand at their mouths. 130 um is taken as the
default (commit of this record), since b13 is the only run near zero overflow, and
its setup at global route (-0.902 ns, top-level header registers; -0.721 ns in the
line store) is the nearest to met of the frozen RTL's runs.

b13's databases became the official build's, and its global routing stage was run
again there at 12 threads with five antenna repair iterations in place of three, since
b13 left 10 nets over the ratio. The global route came out the same (1 overflow, 143 s),
and the repair ended with no net over the ratio in 78 s with 407 diodes (276, 178, 97,
68, 20, 13, 10, 8, 1 and 1 violations found in its steps). Setup with global-route
parasitics stayed at -0.902 and -0.721 ns.

6. Detailed routing probe d13
=============================

Probe d13 is the routing stage of the official build's b13 global route with the
iteration bound lowered to 2, at 10 threads, to see how the router starts on the new
floorplan. It was stopped in iteration 2 to land the session, so it left no database
and no violation report by place. The router's own counts against runs r4 (p13's
global route, 14 threads) and r6 (b6's, 12 threads):

=========  ===========  ===========  ===========
Iteration  r4           r6           d13
=========  ===========  ===========  ===========
0          54,632       52,900       33,063
1          28,630       28,178       24,424
=========  ===========  ===========  ===========

Iteration 0 took about 25 minutes and iteration 1 about 28. The lower start is in line
with the smaller overflow and wirelength, but two iterations say little about where the
route ends, so the full routing stage is the next run.
