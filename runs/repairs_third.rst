=========================================
Third repairs: blank lines before a frame
=========================================

The timing generator of f7c297d sent one blank line too many before a frame in legal
traffic. It counted the lines of the vertical front porch and of vsync but kept no
count in the back porch, where it started another blank line at the end of each one
until the next frame's first line opened. Its blanking lines are floor(Htotal/4) beats
against the link's Htotal/4, so by the open it ran ahead by about (Vtotal - Vheight + 1)
x (Htotal mod 4) / 4 beats plus the clock offset's share. Once that lead passed a blank
line's active and front porch beats, the open came after the hsync of one more line.
The pixels were right and the vertical timing was one line long.

The back porch now counts Vstart - VSW lines on every way into it, zero-length regions
skipped, and its last line waits in its back porch for the open, as a frame line other
than the last does. Where Vstart - VSW is 0 or less, the line before waits in its back
porch with vid_vsync clear. The specification, section 7.3, states the count.

Test
====

The testbench gained the run blank_line_count. It counts the hsync pulses between a
frame's last line and the next frame's first active beat, checks vid_vsync on the VSW
lines after the front porch lines and bounds the last blank line's back porch by the
specification, section 7.7. Each point sends 3 to 5 steady frames with vid_ready at 1,
and every blanking between them is judged. The points and their blank line counts are
given in the following table (back porch of the last blank line in beats from nominal,
after the repair).

=====  ==================  =====  ========  =======  ================  =======  ======  =====  ==========
Point  Format              Lanes  Rate      Htotal   Vtotal, Vheight,  pix_clk  Lines   Lines  Back porch
                                  (Mpix/s)  (mod 4)  Vstart, VSW       (ppm)    before  after  after
=====  ==================  =====  ========  =======  ================  =======  ======  =====  ==========
0      RGB 12              4      120.7     55 (3)   9, 6, 2, 1        +637     4       3      +2 to +3
1      RGB 8, Hwidth 640   4      240.0     720 (0)  14, 2, 6, 3       -1000    12      12     -2
2      RGB 8               4      40.5      61 (1)   5, 4, 1, 1        +1000    1       1      0
3      YCbCr 4:2:2 8       2      60.0      90 (2)   22, 2, 10, 4      +1000    21      20     +10 to +12
4      RGB 10, Hwidth 400  2      150.0     471 (3)  5, 2, 2, 1        -1000    3       3      +2
5      YCbCr 4:4:4 8       1      100.5     83 (3)   14, 3, 7, 2       -974     12      11     +8
6      RGB 6               1      50.0      100 (0)  44, 2, 42, 6      +1000    42      42     0 to +1
7      RGB 8               1      30.0      101 (1)  7, 3, 3, 3        -1000    4       4      +1
=====  ==================  =====  ========  =======  ================  =======  ======  =====  ==========

Points 0 and 5 are the reported inputs. The short active parts are 1 to 6 beats. Point
3's back porch of +12 beats lies within the bound of 12.46 beats, of which 10 are the
rounding of its 20 blank lines. On the RTL of f7c297d the run fails at point 0:

::

   repair set third on the RTL of f7c297d
   ok   blank_line_count: fail in 9 s (ERROR 10377.0 ns: point 0, RGB/12, 4 lanes, 120.7 Mpix/s, Htotal 55,
        Vtotal 9, Vheight 6, pix_clk 637 ppm: 4 blank lines (hsync pulses) after frame 1, expected 3)
   REPAIRS PASS: all 1 runs fail

The open check of the testbench bounded the wait after the last hsync of every
vertical blanking, which held only while the generator kept starting blank lines. It
now leaves out the line that waits for the open. lower_line_slots needs this where an
RGB frame at 120 Mpix/s follows 4:2:0 frames at 240 Mpix/s, whose blanking the output
paces faster than the link sends the next frame: its last line waited 45 beats.

Results
=======

The results on the repaired RTL are given in the following table. The runs of
``before.sh`` and the latency testbench were built with ``-O0`` to save build time.

================================  =====================================================
Check                             Result
================================  =====================================================
``tests/repairs/run.sh``          12 of 12 runs pass
``tests/repairs/before.sh``       9 of 9 fail on 4b1c2d7, 2 of 2 on 6414e3c, 1 of 1 on
                                  f7c297d
``tests/run_latency.sh``          pass, 12 cycles at worst
Sign-off's lock, design, bench,   PASS: bench 17 of 17 runs (both benches), coverage
coverage and mutant checks        98.3% lines and 97.4% branches by the design's own
                                  bench, mutants: survivors 13, 20 and 30 of 30
                                  (mutant 10 set aside by rule), 86.7% caught by the
                                  design's own bench, control 100%
``tests/recovery/run.sh 2``       RECOVERY PASS, slow frame at half rate and header_drop
================================  =====================================================

The model and the generated cases hold the source's blanking and the pixel
beats only, not the output's line timing, so they are unchanged.

Layout b26
==========

The repaired RTL was laid out from synthesis (run b26, 12 threads, flow of commit
f3c2d79) with three changes that the reports of u24 and of b26's first start asked for.

* The clock tree, global routing and routing stages read the lane-count multicycle
  path, which only the stages from the route fix on had read. In b26's first start the
  tree stage timed the path from lane[3].u_decode.lane_used to the format gate's
  enable in one cycle (-0.846 ns) and put 12 skew buffers ahead of the gate's clock
  pin: link_clk insertion 3.864 ns and skew 1.638 ns on placement parasitics, and
  -1.091 ns at 8 endpoints behind the late gate. With the exception the gate's worst
  enable path, from lane[1].u_decode.msa_count[2], still missed by 0.165 ns and took
  4 buffers: 2.865 / 0.638 ns, setup -0.428 ns at 3 endpoints.
* The global routing stage sizes the clock buffers below the trunks whose nets span
  more than 150 um (sg13g2_buf_2) or 300 um (sg13g2_buf_4) to sg13g2_buf_8 before its
  route, the kind of clock_delay65298 that made fifo_bank[2]'s write clock late on
  u24. Four were sized (clock_delay64655, 64668, 64670 and 64677, 192 to 269 um). The
  test was first made on global-route slews, where a cell replaced outside the resizer
  stops the following repair_design with EST-0104, and placement parasitics show no
  such slew, so the net's half perimeter decides.
* The stage repairs on slow-corner wire capacitance scaled 1.3 (detailed routes of
  long nets came out up to 1.8 times their global routes on u24, and sign-off's
  extraction reads 1.12 times the flow's), with slew margin 25 and cap margin 15.

::

   global route overflow: 20
   global route, slow wires scaled 1.3, before repair: setup -0.514 ns, 2061 failing endpoints, 3840 slew pins
   global route slew repair: 1830 s
   global route, after slew repair: setup -1.378 ns, 1848 failing endpoints, 0 slew pins
   global route setup repair: 2057 s
   global route, after setup repair: setup -0.925 ns, 291 failing endpoints, 0 slew pins
   incremental global route: 16 s, overflow 0
   global route, slow wires scaled 1.3, after repair: setup -0.954 ns, 370 failing endpoints, 61 slew pins
   global route, after repair: setup -0.380 ns, 151 failing endpoints, 30 slew pins
   antenna repair: 82 s, 0 nets left over the ratio

On the platform's own wire values the global route gives link_clk -0.379 ns at 20
endpoints and pix_clk -0.542 ns at 131 (u_line_store), against b24's -0.161 and
-1.039 ns. The scaled repair made the stage 4,524 s long (b24: about 1,000 s).

The routing stage (r26, 12 threads) ended at its bound with 4 router violations, in
5,718 s of detailed routing, and 63 nets over the antenna ratio, which the route fix
stage repairs. On its own extraction (not scaled) it gives link_clk -0.507 ns at 27
endpoints and pix_clk -0.137 ns at 1 (r24: -0.663 and -0.465 ns) and +0.302 ns of
hold at the fast corner.

::

   [router: 35563, 25663, 23890, 1612, 211, 73, 41, 8, 8, 4, 4]

The route fix stage (u26, 3,775 s at 12 threads) took r26's 4 markers to 0 in two
sessions (the second gave net54170 and net53644, which shorted to the macros' Metal5
straps, guides round the macros) and repaired 64 antenna nets in two rounds, 64 to 3
to 0. Its own extraction, scaled 1.12 and 0.88, with the path exceptions:

::

   Routed and fixed, slow corner, extracted parasitics, grade derates, path exceptions
   link_clk       -0.898      -23.694        90      9556
   pix_clk        -0.567       -5.538        86      6043
   fifo_bank[0] -0.898 (20), fifo_bank[4] -0.880 (7), fifo_bank[1] -0.842 (19),
   top -0.585 (29), fifo_bank[2] -0.549 (4), u_packer -0.319 (35), u_line_store -0.130 (58)
   route fix: min slow slack -0.056 ns
   route fix: min fast slack -0.031 ns

Against u24 (-1.171 and -0.938 ns, hold -0.323 ns at the slow corner) setup gained
0.27 ns on link_clk and 0.37 ns on pix_clk and the slow hold 0.27 ns, but the FIFO
banks' write data still miss. The closing round was not run on u26 in this session.

Sign-off s26
============

The whole sign-off run s26 on u26's final database (``ECO=0``, recorded) says SIGNOFF
FAIL:

::

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row edp_unpacker:antenna: remove the row
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 219 pins over; worst _60278_/A 1.24 ns (at most 0.6)
           fail slew/func/typ_1p20V_25C: 19 pins over; fail slew/func/fast_1p32V_m40C: 7 pins over
   OPEN  slack        32 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.80197 ns, u_fifo_write.word_side[15] to
                fifo_bank[4].u_sram.a_data[6]; 70 of 16411 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.037619 ns, fifo_bank[3].u_sram.a_data[30] to
                fifo_bank[3].u_sram.u_macro/A_DIN[30]; 3 endpoints miss
           fail hold/func/typ_1p20V_25C: -0.00244 ns; 1 endpoint misses
           fail hold/func/fast_1p32V_m40C: -0.017664 ns, fifo_bank[0].u_sram.b_address[7] to
                fifo_bank[4].u_sram.u_macro/B_ADDR[7]; 2 endpoints miss
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 323.94 ps (at most 150), u_packer.entry_data[1]$_DFF_PN0_/CLK;
                2 of 7708 pins over
   SIGNOFF FAIL edp_unpacker (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical

No net of u26 breaks the antenna rule; the antenna check failed on u24's pending row,
which was still listed and is removed after the run. The clock slew miss at the
typical corner was not traced to its driver in the session. Routing, DRC, LVS,
equivalence, gate-level simulation, bench, coverage, mutants, crossings, power
(71.79 mW) and IR drop (0.31% on VDD) pass.

The project's clock checks on u26's views (``make clock-checks``) give link_clk
insertion 2.877 ns and skew 0.866 ns at the slow corner with max RC, latest at
fifo_bank[3]'s A_CLK, earliest at lane[2].u_decode.msa_data[22] (u24: 3.234 and 1.243
ns), pix_clk 2.070 / 0.333 ns, and at the fast corner with min RC link_clk 1.246 /
0.373 ns.

The following table compares u26 with the figures that the issue gives as bounds.

==========================  ==============  ==============  ==============
Figure                      c20 (old RTL)   u24 (f7c297d)   u26 (c955c17)
==========================  ==============  ==============  ==============
Setup, slow corner          -0.060 ns, 1    -1.072 ns, 392  -0.802 ns, 70
Hold                        +0.067 ns       -0.304 ns       -0.038 ns
Slew pins, slow corner      111             790             219
Slew pins, typ and fast     0 and 0         15 and 2        19 and 7
link_clk insertion          2.588 ns        3.234 ns        2.877 ns
link_clk skew               0.674 ns        1.243 ns        0.866 ns
Antenna nets                0               1               0
Router violations           0               0               0
==========================  ==============  ==============  ==============

Not run in the session: the closing round on u26, the hand-off set of u26, ``make
signoff`` from a clean clone, and CI on the landing commit.

The clock slew check gives link_clk 0.421 ns at u_packer.entry_data[1]/CLK at the slow
corner with max RC, behind the entry gate clone
u_packer.g_entry[12].u_entry_gate.u_cell_fifo2_5, whose GCLK has 0.399 ns, the same
pin at which sign-off's clocks check fails at the typical corner. The trunk report has
6 breaks on link_clk_trunk_n12_net and n8_net (u24: 13). The targets script passes the
aging derate, transition limits and TopMetal2, and fails the data slew (1.243 ns) and
the starting utilization (46.74% against the planned 46%, 922,314 um2 of cells; the
repaired RTL synthesized to 54,455 cells). The scan shift passes through 18 chains of
7,708 flops.

Running check-targets and cell-kinds as two make processes at once in one build
folder raced on the stages' checksum files (both write ``NAME.sum.new``), which made
make synthesize again and start the routing stage; the route was stopped at once and
no database was written. The synthesized netlist was written again with the same cell
count (54,455). The targets script was then run by hand on u26's database.
