=================================================
First placements: buffer trees and a missed clock
=================================================

The first placements of the full design ran on the 2479.68 um x 1239.84 um core
(46.15% starting utilization) with the RTL of the morning, before any retiming. All
figures are at the slow corner (1.08 V, 125 C) with the grade derates, setRC
parasitics from placement and ideal clocks.

Run p1: placement without timing
================================

Global placement ran with routability driven and timing driven off, then
repair_design and legalization. The tool's own summary of the worst path and of the
global route estimate:

::

   link_clk  WNS  -8.022  TNS -3549.326  failing 1312
   pix_clk   WNS -13.148  TNS -6342.860  failing 1123
   [WARNING GRT-0115] Global routing finished with congestion.
   Metal4  515288  275206  53.41%  1 / 8 / 42207
   Total  1715384  858094  50.02%  16 / 18 / 53503

The worst paths were chains of sg13g2_buf_1, eight loads each, which repair_design
builds under the kit's fanout limit of 8, on nets such as the unpacker's fill level
and the frame's unit width. A repair_timing trial on this database (675 s, 8 threads)
reached only -5.22 ns, so the misses were structural and not a matter of sizing.

Run p2: timing-driven placement and repair
==========================================

With timing-driven global placement and repair_timing after repair_design the worst
slack became:

::

   link_clk  WNS -2.844  TNS -315.491  failing 295
   pix_clk   WNS -2.808  TNS -876.468  failing 508
   u_fifo_write  -2.844 (the packer's word register, named by its net)
   u_unpacker    -2.808
   u_packer      -1.487

Global routing still overflowed by 33,574 (Metal4 26,105).

Fix
===

Timing-driven placement and a repair stage became the flow's default. The RTL was
retimed at the causes that the paths showed (record placement_retime): a registered
unit width in each gearbox, the packer's word decision a stage ahead, the unpacker's
insertion shifter as a ring with registered pointers, the FIFO read decision prepared
for both outcomes, and the pacing remainder in carry-save form.
