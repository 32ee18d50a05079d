=========================================
Detailed routing of p15 and FIFO channels
=========================================

This record covers the runs of the fifth session: the detailed routing of run p15's
global route (commit 444343c, RTL 427e3ca) and three floorplan trials that follow from
where its violations stayed.

Detailed routing r5
===================

Run r5 is the routing stage of commit 5d4ba48 on p15's global route at 14 threads,
with up to 25 search and repair iterations before the antenna rounds. The first
iterations ran as in r4 and the spread bypass buffers removed r4's clump west of the
second line store bank, but from iteration 10 on each iteration took 12 to over 45
minutes with one or two cores busy, and the count fell by a few dozen each time:

=========  ==========  =========
Iteration  Violations  Minutes
=========  ==========  =========
0          53,873      22.7
1          28,865      20.0
2          27,327      21.7
3          3,138       17.3
4          1,033       7.4
5          766         4.0
6          591         5.1
7          475         4.0
8          444         3.0
9          413         4.9
10         350         19.3
11         343         24.3
12         309         12.3
13         286         76.7
=========  ==========  =========

Run r5 was stopped in iteration 14 (285 violations at 50%), since eleven more
iterations and the antenna rounds could not end before the session had to land. It
left no routed database, GDS or sign-off run, and the routed figures in the README
stay those of run r3.

Where the violations stay
=========================

The router's reports after iterations 5, 9 and 12 were sorted by place. Two areas
hold three quarters of what is left:

==========  =====  ===================  ===============  =====  ==============
Iteration   Total  Northern FIFO pair,  Second line      Other  Touching VDD
                   west end             store bank, pin                or VSS
                                        edge
==========  =====  ===================  ===============  =====  ==============
5           766    271                  261              234    181
9           413    218                  127              68     159
12          309    169                  81               59     151
==========  =====  ===================  ===============  =====  ==============

The first area is x 450 to 1,000 um, y 580 to 900 um, the second x 1,450 to
2,000 um, y 460 to 600 um. After iteration 12 the violations are shorts on Metal5
(165) and Metal4 (138) inside the macros' outlines a few microns from their pin
edges, half of them against the macros' own Metal4 supply pins or the Metal5 macro
grid. Global routing had overflowed at the same places (p15: 109 and 110 of its 254).

At the line store bank the route guides show the cause. Nets from cells in the gap
west of the bank, at the bank's height, run east on Metal5 over the bank and drop on
Metal4 through its pin edge to loads in the channel below, for example
fifo_word_data[34] (Metal5 from x 1,490 to 1,965 um at y 518 um, then Metal4 down
to y 453 um). The way round, down through the gap and east under the pin edge,
needs vertical tracks in the gap, which the north to south nets between the stacks
already take. At the FIFO pair the 67 um channel between the two macros carries both
macros' pins, the packer's write data and the bypass nets across the stack.

Wider FIFO channels, run b6
===========================

Run b6 is the flow of commit 95f5713 from the floorplan on at 6 threads with the
FIFO channels 110 um high in place of 70 um. The pairs move north by 40 and 80 um,
the outline and utilization are unchanged. The clock stage met setup (+0.214 and
+0.263 ns) and hold (+0.030 ns, fast corner) with no removal miss. Global routing
ended at 291 overflow (Metal4 260) in 554 s:

===========================  ==============  ==============
Figure                       p15 (70 um)     b6 (110 um)
===========================  ==============  ==============
Overflow                     254             291
At the northern FIFO pair    109             35
At the second store bank     110             186
Setup, global-route RC       -2.202 ns       -1.762 ns
Setup, pix_clk               -2.561 ns       -1.669 ns
Pins over the slew limit     821             865
Detoured nets                493             381
===========================  ==============  ==============

The wider channels clear most of the FIFO pair's overflow and 112 of the detours,
and the setup loss at global route is 0.4 to 0.9 ns smaller. The line store bank's
share grew, from the same cause as above.

Wider FIFO channels and gap, run b7
===================================

Run b7 is b6 with the gap between the stacks widened from 260 to 340 um and the
east strip narrowed from 140 to 60 um (the line store stack moves 80 um east), to
give the north to south nets of the gap more vertical tracks. The clock stage met
setup (+0.264 and +0.186 ns) and hold (+0.005 ns). Global routing ended at 411
overflow (Metal4 381) in 741 s, 259 of it along the second bank's pin edge from
x 1,600 to 2,400 um, with setup at -3.528 and -3.746 ns with global-route parasitics and 856 slew pins. The wider
gap does not relieve the bank's pin edge, and the narrow east strip crowds the
channel's east mouth too. The gap and strip are unchanged.

Gap blockage, run b8
====================

Run b8 is b6 with a placement blockage 120 um wide in the gap beside the second and
third line store banks (from the banks' halo west, over their height and halos),
written with a maximum density of 30%. Placement left it empty, so 1,958 cells
moved out of it and 1,667 out of the gap beside those banks. The clock stage met
setup (+0.145 and +0.242 ns) and hold (+0.044 ns). Global routing ended at 261
overflow (Metal4 224) in 882 s:

===========================  ==============  ==============
Figure                       b6              b8 (blockage)
===========================  ==============  ==============
Overflow                     291             261
At the northern FIFO pair    35              56
At the second store bank     186             36
Elsewhere                    70              169
Setup, global-route RC       -1.762 ns       -2.987 ns
Setup, pix_clk               -1.669 ns       -3.319 ns
Pins over the slew limit     865             1,071
Detoured nets                381             551
Cell area after the tree     1,185k um2      1,198k um2
===========================  ==============  ==============

The pin edge is clear without those cells, which confirms the cause, but their
nets grow longer, and the overflow moves north of the second bank and along the
stack. The blockage is not taken. A placement that keeps the bank read selection
next to the channels it serves, rather than none in the gap, is still to be found.

Outcome
=======

The FIFO channels are 110 um high from this session on (b6). The official build
folder holds b6's databases up to global routing. The next step is the second line
store bank's pin edge, judged at global route by its overflow and detours there,
before the next detailed routing. The routing stage now ends its main route after
iteration 10 and each antenna round after iteration 3 (commit 89f076d), since r5
gained a few dozen violations an iteration after iteration 10 at 12 to 77 minutes
each. A route with such hot spots then still leaves a database, a GDS and a whole
sign-off run within one session. The ECO stage has still not run.

No trial was routed in detail, b6 to b8 ran at 6 threads, and the detour count of
b7 was not taken.
