=========================
First whole sign-off run
=========================

The first whole `signoff run` of the block judged the routed layout of run r3
(commit 3b4fdb6, RTL 728159d) in both modes at the slow, typical and fast corners,
with 12 cores, in about 20 minutes. It recorded its main figures in
runs/signoff.csv. The verdict:

::

   SIGNOFF FAIL edp_unpacker (not signed off): 22 passed; failed: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Results
=======

The checks and their outcome are given in the following table.

===========  ======  =====================================================================
Check        Result  Figures
===========  ======  =====================================================================
lock         pass
design       pass
bench        pass    17 of 17 items
coverage     pass    98.9% lines, 98.2% branches
mutants      pass    86.7% of all, 95.0% of control mutants
gatesim      pass    24 of 24 items, synthesized and final netlist
size         pass    53,517 cells
equiv        pass    compared with scan_en and test_mode at 0
rtl          pass    6 of 6 items
structure    pass    23 unread APB inputs listed
crossings    pass    8 of 8 items, 410 crossings
placement    pass
macros       pass
grid         pass
power        pass    71.5 mW on the workload (clock 23.9 mW, macros 10.0 mW)
ir           pass    0.55% (6.6 mV) worst static drop
corners      pass    note: the RC rules are nominal, max and min RC scale capacitance by 1.12 and 0.88
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
routing      fail    10,708 router violations, most of them Metal2, Metal4 and Metal5 shorts
antenna      fail    236 nets, ratio 329 at worst against 200
drc          fail    1,281 markers (M2.b 967, M4.b 157, M3.b 56, M5.b 47, V4.b 15, M2.a 12)
lvs          fail    151 shorts, opens, ports and devices pass
slack        fail    setup -8.643 ns slow (pix_clk, link_clk -2.476 ns), -2.806 ns typical; hold -0.047 ns fast; recovery -0.684 ns slow
electrical   fail    3,807 pins over the slew limit, 60 over the capacitance limit at the slow corner
clocks       fail    one clock pin at 228 ps slew at the typical corner, against 150 ps
===========  ======  =====================================================================

Diagnosis
=========

The failures have one main cause. The global route of p11 left 2,294 overflow at
the west mouths of the line store channels, and the router's extra iterations moved
it out by detours of 6 to 8 mm. The detailed router follows the guides, so the
detours are in the wires: the worst setup path (u_fifo_read.drain_select to
beat_data[56]) and the slew and capacitance misses lie on such nets. Of the 10,708
routing violations, 9,046 lie over and beside the first two line store macros and
their channel (x 1,343 to 2,388 um, y 250 to 750 um), and the rest over the FIFO
stack and the west half. Four iterations of the detailed router were all that fitted
the session.

The hold misses (-0.047 ns, 13 endpoints) are scan inputs (SCD) of the timing
generator's registers, which the flow repaired with a 0.05 ns margin at placement
parasitics. The recovery misses run from the link reset synchronizer to the MSA
buffer through a long reset tree. The clock slew miss is one register of the
unpacker whose leaf net crosses a crowded region.

The project's clock scripts, run on the final database with the flow's SPEF, report
link_clk insertion 2.793 ns and skew 0.665 ns at the slow corner, over the 2.7 and
0.6 ns limits, at the lanes' size-gate registers that the skew buffers delay.

Next
====

The floorplan has to take the line store channel mouths' load before routing can
close: wider line store channels, or a stack with the pins of every bank facing
the gap, with the global route judged for overflow before detailed routing is run.
The lanes' size-gate enable needs a shorter path (an RTL change with this run as its
reason) so that the clock limits and the gating checks are met together.
