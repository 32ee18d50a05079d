=========================================
Second closure pass: routing and the ECO
=========================================

This record covers the detailed routing of b13's global route (run r13), sign-off's
view of that layout (runs q13 and s13) and the ECO stage on it (runs e13 and e14). All
runs are of RTL b2bfbf7 on the ``edges`` arrangement with 130 um FIFO channels.

1. Detailed routing (run r13)
=============================

The routing stage of commit 7e5089a ran on b13's global route (1 overflow, 407 diodes
placed on the guides) at 12 threads. The router converged in its eighth iteration, the
first time a layout of this block has routed without a violation. Its counts and times
are given in the following table.

=========  ===========  ========
Iteration  Violations   Time
=========  ===========  ========
0          45,990       30:41
1          24,428       25:30
2          22,785       28:51
3          1,412        11:12
4          38           1:50
5          1            0:04
6          1            0:01
7          0            1:41
=========  ===========  ========

The stage took 6,707 s, of which 6,349 s were detailed routing and 4 min 36 s pin
access. Against run r6 (RTL 427e3ca, column arrangement, 291 overflow), the first two
iterations left 45,990 and 24,428 violations against 52,900 and 28,178, and the drop
came in iteration 3 where r6's count had stalled at the macro pin edges. The routed
layout has 77,220 logic cells (1,178,239 um2, 59.71% of the rows), 407 diodes and
77,821 routed signal nets.

The stage's own check found 57 nets over the antenna ratio after routing, where the
routed wires left the guides for which the diodes had been placed:

::

   [INFO ANT-0002] Found 57 net violations.
   [INFO ANT-0001] Found 59 pin violations.
   detailed route violations: 0

2. Sign-off on the routed layout (runs q13 and s13)
===================================================

Run q13 is ``signoff run --only routing,antenna,drc,lvs,slack,clocks,electrical`` on
r13's final database and GDS (5 cores, 30 minutes). Routing, DRC, LVS and clocks pass,
and each failed only on its pending row from run r6, which no longer matched anything.
The figures are given in the following table, against run s6 on r6.

========================  ===========================  ============================
Check                     s6 (r6)                      q13 (r13)
========================  ===========================  ============================
routing                   645 rule violations, 283     0, wire 5.83 m, 643,216 vias
                          shorts
drc                       59 markers                   0
lvs                       39 shorts (one VDD to VSS)   pass
clocks                    link_clk port skew 1.877 ns  pass: port skew 0.206 ns
                                                       (link_clk, slow), clock
                                                       latency 2.024 ns, clock skew
                                                       0.499 ns, slew 123.5 ps
antenna                   pass                         57 nets over the ratio
slack, setup slow         -5.418 ns                    -1.278 ns, 387 of 16,244
                                                       endpoints, -88.78 ns in all
slack, hold               -1.602 ns                    +0.0005 ns (fast corner)
electrical                3,593 slew pins              2,036 slew pins (slow corner),
                                                       22 (typical)
========================  ===========================  ============================

The worst setup paths run from u_packer's word registers to the write data registers
of the FIFO banks, and from u_unpacker.read_at_write to the top-level beat registers.
The worst path (slow corner, func) crosses the block through a chain of eight small
wire buffers and two bypass buffers:

::

   u_packer.word_head[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)        2.608
   fanout57331/X (sg13g2_buf_1)       97 fF  slew 0.504         4.139
   _79688_/Y (sg13g2_o21ai_1)                                   5.724
   wire53728/X (sg13g2_buf_2)        273 fF  slew 0.871         7.729
   bypass_518/X (sg13g2_buf_4)                                 10.039
   fifo_bank[1].u_sram.a_data[13]$_DFF_PN0_/D                  10.225
   data required time                                           8.947
   slack (VIOLATED)                                            -1.278

The worst hold path (fast corner) is u_timing.delay[15] to
u_line_store.bank[0].captured[3] at +0.0005 ns.

3. ECO on the routed layout (runs e13 and e14)
==============================================

The ECO stage (``make eco``, flow of commit 8577ead) reads the routed database,
extracts it, and scales the extraction by 1.12 at the slow corner and by 0.88 at the
fast one, as sign-off does. Before the repair it counted 729 failing endpoints over both
corners and both checks, 2,481 slew and capacitance violations and 55 nets over the
antenna ratio. On that view setup was -1.390 ns (link_clk, 312 endpoints) and
-1.047 ns (pix_clk, 413 endpoints) at the slow corner.

Run e13 repaired 1,029 slew and 24 fanout violations (751 cells resized, 284 buffers in
633 nets), sized 876 cells up for setup, which took its own estimate from -1.092 to
-0.406 ns with 6 endpoints left, and inserted 31 hold buffers. 1,853 cells were new or
resized and 3,361 nets lost their wires. Its detailed route then stopped in the first
iteration, after 19 minutes, with DRT-1010 on 32 nets that the repair had not touched:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(649.78, 817.24) end=(649.44, 817.74), layer Metal2 on net net1430
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2536.8, 704.34) end=(2536.32, 704.76), layer Metal3 on net vid_data[114]
   Error: eco.tcl, 206 ECO detailed route, attempt 1: DRT-1010

Every net named there connects an SRAM pin (tie cells on unused SRAM inputs, a hold
buffer on a data input) or a port. In r13's database the wire of net1430 starts with an
extended path point (``POINT_EXT``, extension 0) at the macro pin, which is how the
router writes its off-grid pin access. Decoding r13's wires found 3,458 nets with such
a point, among them all 32 named nets, and no path with a non-orthogonal segment in the
database itself. The router fails when it reads such a wire back. This is the DRT-1010
of run e7 on r6, where the stage was stopped before the error ended the route.

Commit 98c4c3a makes three changes to the ECO stage. The wires of every net with an
extended point are removed before the route, so the router routes those nets again
from their guides. The diodes for the antenna violations are placed on the routed wires
(``repair_antennas``) before the one detailed route, since every further route of the
whole block costs as much as its first iteration. The setup repair may use every move
of repair_timing, not only sizing and buffering.

Run e14 (flow of commit 98c4c3a) made the same repairs with every move allowed. The
setup repair ended at the same estimate (-0.417 ns, 6 endpoints, 735 cells sized up
and 178 pin swaps), and repair_antennas found 104 violations at a margin of 10% and
placed 251 diodes. 1,998 cells were new or resized, and with the 3,430 nets of
extended points cleared the route passed the point where e13 had stopped, with no
DRT-1010. Its first iteration reached 10% after 20 minutes, where r13's first iteration
from empty had reached 30% after 9 minutes, so the route would have taken the rest of
the session and the run was stopped. Run e15 (commit 4043a90) removes every signal wire
after the repair and routes the block again from its guides, as the main route does.
It made the same repairs as e14 and routed 74,282 nets at 10 threads. Its route was
slower and left more violations than r13's, as the following table shows, and it was
still in its third iteration (38,432 violations at 30%) when the session ended, so it
left no database.

=========  =====================  =====================
Iteration  r13 (12 threads)       e15 (10 threads)
=========  =====================  =====================
0          45,990 in 30:41        59,594 in 1:12:17
1          24,428 in 25:30        39,076 in 1:02:33
=========  =====================  =====================

The cause was not read. e15 shared the machine with CI, the views and the sign-off
run for its first iteration, and its database holds 1,998 new or resized cells and
251 more diodes than r13's.

Run s13 is the whole ``signoff run --record`` on r13's final database (5 cores, 52
minutes, shared with the ECO stage). It passed 22 checks, among them bench (17 of 17),
coverage (98.9% lines, 98.2% branches), mutants (27 of 30, 20 of 20 in control),
gate-level simulation (24 of 24), equivalence and RTL comparison, crossings (10 of 10,
416 crossings), macros, grid, placement, power (67.47 mW on the workload at the
typical corner) and IR drop (0.38%, 4.6 mV). Routing, drc, lvs and clocks failed only
on r6's pending rows, which this commit removes. Antenna failed on the 57 nets, and
slack and electrical stayed open. The worst path of each check, mode and corner is
given in the following table.

=====  ================  ======  ==========  =========================================================
Mode   Corner            Check   Slack (ns)  Path
=====  ================  ======  ==========  =========================================================
func   slow_1p08V_125C   setup   -1.278      u_packer.word_head[9] to fifo_bank[1].u_sram.a_data[13]
func   slow_1p08V_125C   hold    +0.086      u_packer.g_entry[13].sof_reg to u_packer.tail_hot[10]
func   typ_1p20V_25C     setup   +1.985      vid_valid to vid_data[87]
func   typ_1p20V_25C     hold    +0.033      u_unpacker.read_stage[266] to u_unpacker.read_stage[115]
func   fast_1p32V_m40C   setup   +2.707      vid_valid to vid_data[87]
func   fast_1p32V_m40C   hold    +0.0005     u_timing.delay[15] to u_line_store.bank[0].captured[3]
shift  slow_1p08V_125C   setup   +0.776      link_rst_n to header0[13]
shift  slow_1p08V_125C   hold    +0.086      u_packer.g_entry[13].sof_reg to u_packer.tail_hot[10]
shift  fast_1p32V_m40C   hold    +0.0005     u_timing.delay[15] to u_line_store.bank[0].captured[3]
=====  ================  ======  ==========  =========================================================

The hold margin at the fast corner comes from clock skew alone, with the capture clock
0.20 ns after the launch clock on a direct register to register path:

::

   u_timing.delay[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)                 0.6330
   u_timing.delay[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)                   0.7698
   data arrival time                                                   0.7703
   u_line_store.bank[0].captured[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)   0.8327
   library hold time                                                  -0.0956
   slack (MET)                                                         0.0005

Mutant 10 (u_fifo_read.read_pending stuck at 1 in the logic of side_popped) survived
again, as in the run of record ``mutants``: the check's own analysis of it did not
finish on the loaded machine, so it was simulated, and no run saw it.

4. The project's own checks on r13
==================================

``make views``, ``make clock-checks``, ``make scan-shift scan-shift-fault``,
``make check-targets`` and ``make cell-kinds`` were run on r13's final database at 4
threads, beside the ECO stage. Their results are given in the following table.

=========================  ==================================================  ======
Check                      Result on r13                                       Verdict
=========================  ==================================================  ======
clock insertion and skew   link_clk 2.438 / 0.532 ns, pix_clk 2.054 / 0.373    pass
                           ns (slow corner, max RC); link_clk 0.991 / 0.164
                           ns (fast corner, min RC)
clock slew                 link_clk 0.301 ns at clock_delay64745/A (slow       fail
                           corner, max RC, one pin in each mode); pix_clk
                           0.168 ns, pclk 0.110 ns
trunk report               153 segments on Metal4 (76) and Metal5 (77) at      fail
                           0.40 um; 7 breaks on 4 nets, Metal2 and Metal3
                           runs next to pins of up to 13.44 um
scan shift                 18 chains, 7,634 flops, 517 shift cycles            pass
scan shift, bad inputs     a cut chain and a held enable both fail             pass
targets                    data slew 1.298 ns at wire51927/A, others pass      fail
cells added by kind        23,779 after synthesis (14,138 repair, 3,651        info
                           clock buffers, 2,483 ties, 1,287 bypass, 675 hold)
=========================  ==================================================  ======

Against r6, the latest link_clk sink moved from u_packer.g_entry[14] at 4.391 ns to
u_packer.g_entry[9] at 2.438 ns, which answers review finding I6 on the routed layout.
The trunk breaks are short pin-access jogs that the detailed router placed on Metal2
and Metal3 inside the pin's global-route cell (for example pix_clk_trunk_n11_net,
13.44 um on Metal3 at 1664.6, 1138.2 um). The trunk report does not count them as pin
access, so finding I5 stays open for them.

5. Open after this pass
=======================

Setup (-1.278 ns), data slew (2,036 pins), the 57 antenna nets and one clock slew pin
are left to the ECO stage, whose run e15 was still in detailed routing when this record
was written. Hold has no margin at the fast corner (+0.0005 ns), so the ECO's hold
repair (0.05 ns margin) adds buffers where the fast corner is tight. The repair's own
estimate before routing was -0.417 ns, so a further step is needed for setup: on the
worst path the FIFO bank's write data register is clocked 0.25 ns before u_packer's
word register, and delaying the capture clock of those registers is the next repair
to try.

6. Probe: room for useful skew on r13
=====================================

A scratch STA session (not committed) read r13's final database, the slow corner's
Liberty, the views' max RC SPEF and ``constraints/func.sdc``, grouped the failing
setup endpoints by register name, and timed the worst member of each group as a
launch point. It counted 725 failing endpoints, more than sign-off's 387 on its own
extraction, so its figures only rank the groups. The largest groups are given in the
following table.

===========================================  =========  ===========  ===================
Endpoint group                               Endpoints  Worst (ns)   As launch point (ns)
===========================================  =========  ===========  ===================
fifo_bank[*].u_sram.a_data[*]                92         -1.390       +6.025
beat_data[*]                                 150        -1.047       +5.228
u_packer.g_entry[*] entry clock gates        87         -0.842       clock gate
line_event                                   1          -0.771       +5.554
header1[*]                                   4          -0.607       +4.631
u_packer.entry_data[*]                       33         -0.534       +0.433
mapped_data[*]                               22         -0.464       +6.858
===========================================  =========  ===========  ===================

The FIFO write data and the beat registers have over 5 ns to spare as launch points,
so a later capture clock there costs nothing on their outgoing paths. The clock
targets bound it: link_clk's sinks lie between 1.906 and 2.438 ns (slow corner, max
RC), and the skew target of 0.6 ns lets a sink move to 2.506 ns at most. The write
data register of the worst path is clocked at 1.952 ns in sign-off's report, so about
0.55 ns of delay fits. The entry clock gates and u_packer.entry_data have no such room.

A second scratch session on the same inputs put one sg13g2_dlygate4sd1_1 ahead of
the clock pins of these registers, one for each clock net that feeds them (66 cells,
``insert_buffer -load_pins``), and timed again with placement estimates for the new
nets:

::

   before: fifo_bank*.u_sram.a_data* worst setup -1.390
   before: beat_data* worst setup -1.047
   inserted 66 sg13g2_dlygate4sd1_1
   after: fifo_bank*.u_sram.a_data* worst setup -1.153
   after: beat_data* worst setup -0.794

One delay cell gains about 0.25 ns at the slow corner, half of what the skew target
allows. The session was not routed, hold after the change was not read per path, and
the change is not in the flow.
