===================================
Clock trees and global route of p10
===================================

Run p10 continued from its repaired placement (link_clk -0.026 ns, pix_clk -0.012 ns,
72,854 cells, 55.10% of the rows) through the clock tree stage at 8 threads. The stage
builds the link_clk and pix_clk trunks from their entry pins, copies each clock gate
for every tap region it feeds (at most 64 registers a copy), builds the leaf trees
below the taps, balances the gated branches with delay buffers, and repairs setup and
hold at both corners. It took 1,184 s.

Results
=======

Insertion and skew are the late arrivals at register and macro clock pins with
placement parasitics and the grade derates, as given in the following table.

======  ========  ======  ==============  ==============  ==========
Corner  Clock     Sinks   Insertion (ns)  Earliest (ns)   Skew (ns)
======  ========  ======  ==============  ==============  ==========
slow    link_clk  4,449   2.505           2.204           0.301
slow    pix_clk   2,702   2.020           1.817           0.203
slow    pclk      461     1.400           1.195           0.205
fast    link_clk  4,449   1.397           1.091           0.305
fast    pix_clk   2,702   1.061           0.885           0.176
fast    pclk      461     0.626           0.532           0.094
======  ========  ======  ==============  ==============  ==========

Slack after the stage, per corner and clock:

::

   corner clock       setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   slow   link_clk       -0.365     -1.288        5      0.016      0.000        0
   slow   pix_clk         0.279      0.000        0      0.057      0.000        0
   slow   pclk            4.673      0.000        0      0.225      0.000        0
   fast   link_clk        3.426      0.000        0      0.043      0.000        0
   fast   pix_clk         2.661      0.000        0      0.048      0.000        0
   fast   pclk            8.079      0.000        0       0.05      0.000        0

The design has 78,116 standard cells, 1,190,005 um2 at 60.48% of the rows. The first
attempt of this stage stopped after 23 minutes on a broken line of the stage script
(STA-0562), which was mended before the run above.

p10's tree came from an intermediate version of the stage scripts. Run c13 is the
committed version on a copy of the same repaired database, at 4 threads in 25.5
minutes: insertion and skew 2.491 and 0.264 ns on link_clk and 2.013 and 0.265 ns
on pix_clk at the slow corner (1.297 / 0.209 and 1.050 / 0.180 ns fast), worst clock
slew 0.262 ns, setup -0.272 ns on five link_clk endpoints (TNS -1.00 ns) and +0.226
ns on pix_clk, hold at least +0.040 ns at both corners, 78,287 cells at 60.5% of the
rows. It adds 382 clock-gate copies and about 1,350 balancing buffers. The five
setup misses are clock-gating checks at the lanes' size gates, whose enable comes
from the lane decode through about 6.6 ns of logic while the gate's clock pin
arrives about 0.8 ns before the launching register's. The trunk nets alone, routed
with every other net held as special, took 4,658 um of Metal4 and 5,484 um of Metal5
with no violation.

Global route
============

Run g2 routed p10's clock tree stage with the clock nets held to Metal4 and Metal5, so
that the trunks would keep their layers. The router routes the 4,049 clock nets first,
and these alone kept overflow through 30 congestion iterations; it then dropped the
double-width rule of two pix_clk trunk nets to relieve congestion (GRT-0273) and went
on. The run was stopped after 42 minutes.

Run g3 gave the clock nets the signal layers and 15 iterations. The clock pass again
ended with overflow, the signal pass dropped the rule of pix_clk_trunk_root and a third
pass began, so the router routes the whole design again for every trunk net whose rule
it drops. It was stopped after 17 minutes. Run g4 takes the rule off every net before
global routing. The trunk layers and widths stand as an open item.

Run g4 (10 threads) routed the clock nets with overflow through 15 iterations and then
every net, in 453 s:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          394535        216133           54.78%             0 /  3 / 23
   Metal3          509451        305795           60.02%             5 /  1 / 220
   Metal4          575611        170661           29.65%             1 /  7 / 1666
   Metal5          827848        201864           24.38%             5 /  1 / 366
   Total          2307445        894453           38.76%            11 / 12 / 2275
   [INFO GRT-0018] Total wirelength: 8279244 um

Against run g1's 35,095 the overflow fell to 2,275, most of it still vertical on
Metal4 beside and over the line store. The stage then ran repair_design (311 buffers
in 222 nets), legalized, and stayed in the incremental global route that follows for
over 40 minutes without a line of output, so it was stopped. The stage no longer
repairs timing; the clock tree stage does so with margin.

Run g5 is the stage without timing repair on the same database. Its global route gave
the same 2,275 overflow in 511 s. Antenna repair then found 277 violations on the
global routes, and 191 after its first round of diodes; each round routes the touched
nets again with the overflow in place, and the stage had not ended when the work
stopped, so no database was written.
