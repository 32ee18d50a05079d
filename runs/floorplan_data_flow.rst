=========================================
Line store arrangement from the data flow
=========================================

On the pixel side the data run from the FIFO's read pins through the unpacker and the
mapper to the line store, and from there through the stream output to the ``vid_`` pins in
the middle of the east edge. The four line store banks form one address space (the
word address's two top bits select the bank), so the write data and address reach all
four banks and the read data of all four meet in one queue. In the column of run b6 the
two middle banks stood back to back level with the ``vid_`` pins, the placer put the
unpacker south of the column and the mapper north of it, and the second bank's pin edge
carried their traffic: 186 of b6's 291 global-route overflow, and most of r6's last
router violations.

1. Arrangements
===============

Three arrangements are selected by ``MACRO_ARRANGEMENT`` in flow/floorplan.tcl. The
FIFO stack is the same in all three (x 640.3 to 1,343.2 um, 110 um channels). They are
given in the following table, with y of each bank's lower edge and its pin side.

=======  =================================  ==========================================
Name     Banks 0, 1, 2, 3                   Regions
=======  =================================  ==========================================
column   83 north, 503 south, 661 north,    x 1,603 to 2,388 um, two 301.8 um
         1,081 south                        channels, 260 um gap, 140 um east strip
edges    83 south, 242 north, 922 south,    x 1,723 to 2,508 um, 70 um channels along
         1,081 north                        the core edges, 561.6 um pixel region
                                            between the inner banks, 380 um gap
pairs    30 north, 261 south, 903 north,    x 1,723 to 2,508 um, two 111.8 um channels
         1,134 south                        closed to the east, 523.4 um pixel region
                                            between the pairs, 380 um gap
=======  =================================  ==========================================

Two banks side by side at each edge, with every pin edge facing the core, need 1,609 um
of width against the 1,164 um between the FIFO stack's halo and the core's east edge. In
``edges`` the inner bank at each edge therefore faces the pixel region and the outer one
a channel along the core edge, which carries only that bank's own nets. In ``pairs``
each facing pair shares one channel, whose only mouth is the gap. In both the stack
stands at the east halo, so that the pixel region reaches the ``vid_`` pins. The halos stay
inside the core (the pairs' edge channel is 19 um, five rows), and the outline search
keeps 333 rows: core 2,517.60 x 1,258.74 um, 46.12% starting utilization in both.

2. Macro output buffers
=======================

flow/macro_buffers.tcl runs in the placement stage before global placement. Every macro
output with a load gets an sg13g2_buf_4 in the first row past the halo at the pin's own
x, fixed and marked don't touch together with its input net. That gives 399 buffers:
159 FIFO read-data pins (bit 23 of fifo_bank[4] has no load) and 240 line store
data-out pins. The FIFO's port A outputs and the four unused bits of each store bank are
not connected. The first placement of b9 and b10 stopped at its supply check with 798
unconnected supply pins (ODB-0383: global connection skips don't-touch cells), so the
script now wires their supplies itself.

3. Trials
=========

Runs b9 (``edges``) and b10 (``pairs``) are the flow of commit 4bf9653 from b6's
synthesized netlist (RTL 427e3ca) at 4 threads each, with the global routing stage of
commit fda6ba9: only the trunk nets route as clock nets, and antennas are repaired on
the guides. b6 is the column under the flow of commit 5039b63 and its older global
routing stage. g11 is b6's clock tree database through the routing stage of fda6ba9,
so it is the column's baseline for the routing stage, without macro output buffers.

The figures are compared in the following table. Setup is taken at the slow corner with
the grade derates; after the tree with placement parasitics, at global route with
global-route parasitics. Slew pins are the violators in the max slew section of
grt_electrical.txt. Detoured nets are counted by scripts/route_detours.tcl (guides over
1 mm and 2.5 times the half-perimeter), which reads 388 on b6 against 381 by the earlier
scratch count. The script stops with an error on a database without guides (b6's clock
tree database) and on a missing file (tests/detours/bad_input.sh, ``make
test-route-detours``).

===============================  ==============  ==============  ==============  ==============
Figure                           b6 (column)     g11 (column)    b9 (edges)      b10 (pairs)
===============================  ==============  ==============  ==============  ==============
Placement estimate, overflow     10,038          as b6           5,019           6,282
Setup after the tree, link/pix   +0.214/+0.263   as b6           +0.204/+0.249   +0.136/+0.194
Hold after the tree, worst       +0.030          as b6           +0.038          -0.074
link_clk insertion/skew          2.480/0.336     as b6           2.414/0.350     2.464/0.316
pix_clk insertion/skew           2.161/0.348     as b6           2.052/0.241     2.197/0.208
Cells after the tree             77,906          as b6           77,195          78,213
Global route overflow            291             257             13              74
Overflow on Metal4               260             232             9               65
Setup, link_clk                  -1.762 ns       -1.955 ns       -0.620 ns       -1.138 ns
Setup, pix_clk                   -1.669 ns       -1.697 ns       -0.582 ns       -1.956 ns
Setup TNS, both clocks           -552.9 ns       -544.6 ns       -107.4 ns       -187.2 ns
Pins over the slew limit         859             899             181             351
Macro pins over the cap limit    6               6               0               0
Detoured nets                    388             382             79              155
Wirelength                       8.08 m          8.10 m          7.42 m          7.81 m
Antenna nets left, diodes        not repaired    0, 275          2, 467          0, 384
===============================  ==============  ==============  ==============  ==============

Clock figures are at the slow corner in ns. b10's hold miss is pix_clk at the slow
corner (2 endpoints, -0.085 ns in all).

The global router's own summary of b9:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          397621        207555           52.20%             0 /  0 /  0
   Metal3          509672        269225           52.82%             1 /  0 /  2
   Metal4          579069        163113           28.17%             0 /  1 /  9
   Metal5          829053        153825           18.55%             1 /  0 /  2
   Total          2315415        793718           34.28%             2 /  1 / 13
   [INFO GRT-0018] Total wirelength: 7419477 um

All 13 of b9's overflow lie at the FIFO stack's west end: 11 in the southern pair's
channel and at its pin edges (x 634 to 705 um, y 360 to 496 um), 2 at the northern
pair's (y 785 to 792 um). Nothing overflows at a line store bank. b9's worst setup paths
lie in the lanes (lane[2] -0.620 ns) and the timing generator (-0.582 ns), with the
unpacker at -0.203 ns, where b6's were the packer (-1.762 ns) and the unpacker (-1.669
ns). The detour script's longest nets on b9 run 2.9 to 3.0 mm for 0.5 to 0.8 mm of
half-perimeter, at the FIFO stack's west end.

59 of b10's 74 overflow lie along the southern FIFO pair (x 600 to 1,400 um, y 300
to 500 um), 17 of them at its east end, and its placement estimate was hot in the
southern store pair's channel (1,456 in x 1,800 to 2,400 um, y 200 to 400 um). Each pair channel carries both banks'
pins and registers, and the write data, which go to all four banks, have loads in both
channels, so bypass buffers lead them round the pairs. Fourteen store input pins
(A_DIN, A_REN, A_WEN) miss the slew limit there, against none in b9.

Run b11 (``column`` with the buffers, the same flow at 8 threads) separates the
buffers from the arrangement. The column with buffers is compared with the column
without them (g11) in the following table.

===============================  ==============  ==============
Figure                           g11 (column)    b11 (column,
                                                 buffers)
===============================  ==============  ==============
Placement estimate, overflow     10,038 (b6)     10,390
link_clk insertion/skew          2.480/0.336     2.590/0.442
Global route overflow            257             326
At the second bank's pin edge    157             168
Setup, link_clk / pix_clk        -1.955/-1.697   -3.187/-1.357
Setup TNS, both clocks           -544.6 ns       -416.7 ns
Pins over the slew limit         899             820
Macro pins over the cap limit    6               0
Detoured nets                    382             417
===============================  ==============  ==============

The buffers clear the macro output pins' capacitance misses in every arrangement, but
they do not move the overflow: the column keeps its hot spot at the second bank's pin
edge (x 1,600 to 2,200 um, y 400 to 600 um) with or without them. The gains of b9
come from the arrangement.

4. Outcome
==========

``edges`` is the default from this commit on. It removes the pin edge that took the
pixel side's through-traffic, and the unpacker, mapper, line store control and stream
output stand together between the FIFO's read ends, the inner banks' pins and the ``vid_``
pins (runs/place.png, placement of b9). Against the column under the same routing stage
(g11) it cuts the global-route overflow from 257 to 13, the detoured nets from 382 to
79 and the slew pins from 899 to 181, and setup at global route improves by 1.1 to 1.3
ns. The clock tree meets its limits as in b6. The floorplan check
(scripts/check_floorplan.tcl) passes on b9's placement: utilization, outline, halos,
macro orientation, pins, scan chains and routing layers.

The floorplan stage was run alone on the synthesized netlist of RTL b2bfbf7 (913,135
um2 of cells after scan replacement against 908,829). Its outline search then took 334
rows for every arrangement (column 45.96%, edges 45.89%), a die of 2,545.44 x 1,285.20
um and so over the locked area. The stage now builds the frozen 333 rows whatever count
the search finds, as long as the cells stay within 1% of 46%: edges gives 46.34% there.

The following was not done or remains open:

- Global route of b9 is not at zero overflow (13), so it was not routed in detail. Two
  nets stay over the antenna ratio after the repair on the guides.
- The trials used RTL 427e3ca. The RTL of b2bfbf7, merged in the same branch, was not
  placed with this floorplan.
- Sign-off's electrical check, which covers finding I7, needs a routed layout and was
  not run. At global route no macro pin misses its capacitance limit in b9 (6 in b6).
