=====================================
Routability of the line store column
=====================================

Run g1 was the first full global route: FastRoute with 50 congestion iterations at
8 threads on the repaired placement of run p6 (RTL 728159d). It took 40 minutes
and ended with more overflow than the placement estimate of three iterations.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          222836        161805           72.61%             2 /  9 / 7508
   Metal3          375041        295234           78.72%            14 /  2 / 3537
   Metal4          536914        256300           47.74%             2 / 34 / 19607
   Metal5          661260        319508           48.32%            14 /  3 / 4443
   Total          1796051       1032847           57.51%            32 / 48 / 35095
   [INFO GRT-0018] Total wirelength: 10025755 um

Diagnosis
=========

Nearly all of the overflow was vertical and lay over the line store and FIFO
stacks (x from 1000 to 2500 um, y from 250 to 1000 um). The macros block Metal1 to
Metal4, so a net with pins on both sides of a macro must leave the column through
the 80 um gap west of the line store or the 60 um of rows east of it. Counting the
nets with pins north and south of each macro within its width gave 251, 424, 407
and 360 for the four line store macros and 20 to 72 for the FIFO macros. The
placer had put the unpacker south of the line store and the mapper north of it,
and traced back to their registers the nets across the second line store macro
came from the FIFO read side (144), the unpacker (142), the read registers of the
other channel (108) and the mapper (61).

Trials
======

Each trial placed without timing-driven mode at 4 threads in a copy of the
repository, and is judged by the placement estimate of three congestion
iterations.

- p7 held the registers of the unpacker, mapper and line store (those at the
  macro pins aside) in a region between the stacks, widened to 220 um. The
  region kept every other cell out, the unpacker's gates spread over the line
  store channels instead, and the estimate rose to 61,653.
- p8 named every gate after the unit of the nearest register in its fan-out and
  held the whole FIFO read side and unpacker in the gap (260 um wide) and the
  mapper, line store control and stream output in the east strip (140 um). Both
  regions came to 62% of their rows, the cells piled up at their edges, and the
  estimate rose to 76,304.
- p9 widened the gap to 260 um and the east strip to 140 um, without regions,
  by moving both stacks west. The estimate fell to 10,404, with the remaining
  hot spots still vertical beside the line store.

p8 and p9 also used a synthesis script that maps for delay without inserting
buffers: the netlist has 53,517 cells and 9 macros in place of 110,924, and the
floorplan's cell area after scan replacement is the same (908,089 um2), because
the floorplan removed ABC's buffers before.

=====  ===================================  ===========  ==========  ===========
Run    Floorplan                            Estimate     link WNS    pix WNS
=====  ===================================  ===========  ==========  ===========
p5     gap 120, east 80 (timing driven)     28,202       -5.213      -4.874
p7     gap 220, east 110, register region   61,653       -5.870      -7.185
p8     gap 260, east 140, unit regions      76,304       -9.293      -6.288
p9     gap 260, east 140                    10,404       -6.979      -5.030
=====  ===================================  ===========  ==========  ===========

The committed floorplan takes p9's widths. Run p10 is the official build of that
state with timing-driven placement at 8 threads: global placement took 983 s, the
estimate is 9,996, and the slack before repair is -5.310 ns on link_clk and -4.246
ns on pix_clk.

Global routing of p9
====================

With 50 congestion iterations (25 minutes at 3 threads) FastRoute ended p9 at
13,937, more than its estimate, so iterations do not remove the overflow. Of it,
8,272 was vertical and 2,726 horizontal over the macros, on edges that the router
gives no capacity at all. The horizontal part showed that the router blocks
Metal5 over the macros as well, although the SRAMs obstruct only Metal1 to
Metal4. A run without any adjustment reported 792,947 tracks on Metal5 with
Metal5 as the top layer, and 940,375 with TopMetal1 as the top layer. Removing the
power grid's Metal5 straps changed nothing (794,566), so the router blocks its
own top layer over a macro.

The global routing stage therefore puts TopMetal1 in the router's range with no
capacity, and detailed routing stops at Metal5. The following trials start from
p9's placement, route three congestion iterations, and differ in the layer
adjustments and in bypass buffers (flow/bypass.tcl), which take the loads in
another channel of a stack off each net and drive them from a buffer beside the
stack, with a second buffer beside the driver's own channel.

====================================================  =========  =========  ========
Trial                                                 Metal4     Metal5     Total
====================================================  =========  =========  ========
adjustments 0.65, 0.50, 0.15, 0.15                    8,128      446        10,404
same, TopMetal1 without capacity                      6,710      352        7,724
adjustments 0.40, 0.30, 0.10, 0.10, TopMetal1 none    3,897      344        4,740
same with bypass buffers (960 nets, 1,870 buffers)    2,117      575        3,109
====================================================  =========  =========  ========

Bypass buffers without the TopMetal1 setting had raised the estimate (13,575),
because the channels' Metal5 was counted as blocked at their macros' edges. The
repair stage now inserts the bypass buffers before repair_design, and global
routing uses the last row's settings.
