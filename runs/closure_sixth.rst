==========================================================
Sixth closure pass: lane-count multicycle path and skew round
==========================================================

This record covers the twelfth session's closure work on run z17 (record
``closure_fifth``): a reading of the paths that z17 leaves, the multicycle path from
the lane-count register, and the closing round of ``flow/eco_close.tcl`` (``make
eco-close``, runs c19 and c20). Figures name the run that made them. The scratch
sessions' scripts are not part of the repository and are described here.

1. What z17 leaves
==================

A scratch session timed z17's final database with sign-off's slow extraction, the
grade derates and propagated clocks, and listed every endpoint under 0.1 ns of setup
with the setup on the capture register's outputs and the hold at its inputs. This
timing reads 0.17 ns worse than sign-off's (header1[61]: -0.568 against -0.400 ns).
The failing endpoints fall into three groups, given in the following table.

==============================  =====================================  ==========  ==========
Start                           End                                    Worst       Endpoints
==============================  =====================================  ==========  ==========
lane[3].u_decode.lane_used      frame decision (header1[54..62], the   -0.568 ns   9
                                format gate, line_event, packing_state)
u_packer.word_head[8..12]       fifo_bank[0..4].u_sram.a_data          -0.391 ns   13
u_packer.tail_hot[8]            u_packer.g_entry[8] entry gate clones  -0.254 ns   6
==============================  =====================================  ==========  ==========

In the second and third groups the capture clock arrives up to 0.64 ns ahead of the
launch clock (word_head[8] at 2.276 ns through the packer's word gate,
a_data[10] at 1.932 ns through the FIFO writer's gate), while the capture registers
keep 4.9 to 6.0 ns of setup on their outputs and 0.43 to 0.90 ns of hold at their
inputs at the fast corner, and the launch registers 2.7 to 2.8 ns of setup at their
inputs. The clock, not the logic, is where these paths can be answered.

2. Multicycle path from the lane count
======================================

The lane-count register ``lane[3].u_decode.lane_used`` (made by synthesis of
``LANE < lanes``, bit 2 of msa_capture's lane count) is clocked through the
configuration clock gate and changes only at the edge that ends a CTRL arrival with a
new lane count. That arrival holds the frame decision (resync) and clears
packing_state, capture_new and packet_open at the same edge, so in the next cycle
accept and reject are 0 whatever the new value. ``constraints/func_paths.sdc`` gives
these paths two cycles for setup in ``func`` (hold at the launch edge), and sign-off
and the func views read it; the flow's stages up to the sizing round time them in one
cycle.

``make multicycle`` binds a checker into msa_capture and runs the lanes, directed,
attributes and extra_units runs of the testbench, every run that writes a new lane
count. After each lane-count change it requires resync in the cycle before, accept,
reject, eligible and packing_next at 0 in the cycle after, and the format registers
unchanged with packing_state, capture_new and line_event loaded 0:

::

   MULTICYCLE PASS: 4 runs, 17 changes, 13 between lane counts, 12 of lane 3,
     8 while packing, 0 violations

``make multicycle-fault`` runs the check on a copy of msa_capture whose
``packing_next`` no longer looks at resync; it reports 24 violations and so passes as a
fault run. The check reads the RTL cycle by cycle. It does not show that the gate
netlist keeps accept free of a glitch at the first edge while the new lane count
propagates, and it covers the states that these runs reach.

With the exception, the stage's own timing of z17 (its extraction, scaled 1.12 and
0.88) moves from -0.568 to -0.454 ns. The frame decision is deep from other starts as
well: the worst paths now start at ``lane[0].u_decode.msa_count[2]`` (-0.454 ns to the
format gate) and at ``u_msa.enable`` (-0.431 ns to line_event, -0.397 ns to
header1[61]).

The checker also found a weakness of the testbench: its first link reset starts at
time 0, so msa_capture's reset never falls in Verilator, and the registers behind the
configuration clock gate (enable, lanes, the override) hold 0 until the first CTRL
arrives at about 522 ns, where the hardware holds its reset values. No run checks the
block's behaviour between the reset and the first CTRL arrival. The four-state run on
the netlist (Icarus) resets these registers. The testbench is unchanged.

3. Run c19: skew, slew buffers and sizing before one route
==========================================================

``flow/eco_close.tcl`` works on z17's database with the sizing round's extraction:

1. Useful skew. For each endpoint under 0.05 ns of setup, clock buffers
   (sg13g2_buf_2, up to six) go in front of the capture register's or gate's clock
   pin, and the launch register moves to a net higher in its own branch, as far as
   0.10 ns of setup on the far side, 0.08 ns of hold at the fast corner on the near
   side and the tree's present arrival range allow. The range is that of every
   register and macro clock pin of the clock, with its earliest end no more than
   0.55 ns below the latest, so that no pin leaves it and insertion delay and skew
   stay within the clock targets. Each step is timed and taken back when a bound
   breaks.
2. repair_design for the slew nets (as in z18), the setup sizing of the sizing round
   and hold repair.
3. Changed cells legalized with the others locked, their nets' wires removed, the
   incremental global route, the trunks' guides copied from the main route's database
   (23 of 23 nets, in c19 and c20), and one route with the sizing round's antenna
   rounds.
4. ``flow/eco_close.sh`` starts the route again from the global-route checkpoint
   whenever it stops with DRT-1231, with the named pins' nets routed again. c19 did
   not need it.

A scratch session on z17's database first tried the incremental global route after
repair_design alone (157 cells changed, 324 nets): no net got a new or different wire
from it or from the antenna check, and 195 nets that it routed again lost theirs. The
round therefore runs no antenna repair before its route.

Run c19 (10 threads, 7,702 s) gave:

::

   ECO close, before: setup -0.454 ns (slow), hold 0.037 ns (fast), 0.110 ns (slow);
     26 failing endpoints, 120 slew and capacitance violations
   ECO close, after useful-skew pass 1 (25 changes): setup -0.441 ns (slow) ...
   ECO close: 27 clock buffers, 7 registers moved up
   ECO close, after repair_design: setup -0.441 ns (slow) ... 56 slew and capacitance
   ECO close, after the setup sizing: setup -0.104 ns (slow), hold 0.037 ns (fast) ...
   ECO close: 224 new or resized cells, 0 moved, wires removed from 304 of 455 nets

Its route went 10,492 / 3,202 / 2,588 / 890 violations after iterations 0 to 3, stood
at 16 in one 10 um spot on Metal2 at (590, 415) um in u_packer from iteration 10, and
reached 0 in iteration 13 (stubborn tiles); two antenna rounds took 8 nets to 0. On
the stage's extraction after the route, however, setup was -1.416 ns at 119 endpoints
and 168 pins were over the slew limit, the worst 1.92 ns at the enables of
u_packer.g_entry[9]'s entry gates. repair_design had split those enables (nets of
nine to eleven pins over 700 um, antenna diodes among the pins) with sg13g2_buf_1
fanout buffers (fanout68334, fanout68320): the nets that it makes have no
parasitics in a session timed on an extraction, so it sized them as if they had no
wire. The skew and sizing steps were sound; repair_design is taken out of the round
(c20).

4. Run c20: skew and sizing
===========================

Run c20 is the round without repair_design (14 threads, 2,004 s for the whole
stage). The skew steps are c19's (27 clock buffers in front of 24 capture pins, 7
launch registers moved up their branches by 0.13 to 0.30 ns); the setup sizing then
came to -0.054 ns before the route, and 58 cells were new or resized, with 89 nets'
wires removed:

::

   ECO close, after the setup sizing: setup -0.054 ns (slow), hold 0.037 ns (fast) ...
   ECO close, after the hold repair: setup -0.054 ns (slow), hold 0.052 ns (fast) ...
   ECO close: 58 new or resized cells, 0 moved, wires removed from 89 of 117 nets

   iteration     0      1     2     3     4 (guides tiles)
   route      2,192    613   463    38     0
   antenna      279     12     0            (1 net, one round)

On the stage's extraction after the route, setup is -0.141 ns at 8 of 16,036
endpoints (u_packer.word_head[8] to fifo_bank[1].u_sram.a_data[10], which the skew
step could move by 0.414 ns in all before its bounds; next
lane[0].u_decode.lanes[1] to line_event at -0.069 ns), hold +0.049 ns at the fast
corner and 119 pins over the slew limit. The route took 33 minutes against z17's 46
and c19's 128, since the round changes 58 cells.

The whole sign-off run s20 on c20's final database (``signoff run
signoff/edp_unpacker.toml --record -j 10``, about 15 minutes, recorded in
``runs/signoff.csv``) ended:

::

   SIGNOFF OPEN edp_unpacker (not signed off): 27 passed; open: slack, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.059499 ns (at least 0),
             u_packer.word_head[8]$_DFF_PN0_/Q to fifo_bank[1].u_sram.a_data[10]$_DFF_PN0_/D;
             1 of 16244 endpoints miss, by 0.0595 ns in all
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 111 pins over; worst _62415_/A_N 0.7798 ns

The figures against z17's run x17 are given in the following table.

=========================================  ===================  ===================
Figure                                     x17 (z17)            s20 (c20)
=========================================  ===================  ===================
setup, slow corner, func                   -0.400 ns, 17 ends   -0.060 ns, 1 end
TNS, func                                  -3.113 ns            -0.060 ns
setup, typical corner                      +2.460 ns            +2.517 ns
hold, fast corner                          +0.051 ns            +0.067 ns
pins over the slew limit, slow corner      111                  111
clock slew at the typical corner           not read             112.9 ps
port skew, link_clk, slow corner           not read             0.207 ns
power, workload                            68.18 mW             68.24 mW
IR drop, VDD                               0.38%                0.38%
wire                                       5.870 m              5.871 m
cell area                                  1,208k um2           1,209k um2
=========================================  ===================  ===================

Routing (0 violations, opens and shorts), antenna, DRC, LVS, clocks, crossings,
equivalence, gate-level simulation, power and IR drop pass. The one endpoint left is
u_packer.word_head[8]'s 2 mm run to the FIFO banks: 28 of the path's 37 cells are
buffers, its capture register already sits 0.08 ns under the latest register arrival
of link_clk, and its launch register is on the word gate's output.

The project's clock check on c20 (``scripts/clock_latency.tcl`` with the views' max
and min SPEF) fails where z17 passed:

::

   RESULT slow  func   link_clk  sinks  4460  insertion  2.588 ns  earliest  1.914 ns
     skew  0.674 ns
   FAIL slow func link_clk: skew 0.674 ns exceeds 0.600 ns
     (lane[3].u_descrambler.key[8]$_DFF_PN1_/CLK to header1[62]$_DFF_PN0_/CLK)

header1[62] took the format gate's clock buffer and two of its own, each timed in the
stage without an extraction of its new net, and came out about 0.12 ns later than the
stage's bound. The fast corner stays within the target (1.115 / 0.278 ns), and
sign-off's clocks check passes, since it limits skew at the port registers only.

The trunk report on c20 fails in 37 places on 8 trunk nets (z17: 8 on 3), among them
89.88 um of Metal2 on link_clk_trunk_n7_net and short Metal2 and Metal3 runs on
link_clk_trunk_n6_net and five pix_clk trunk nets. The main route's guides put the
trunks on Metal4 and Metal5 tracks that the later stages' wires now hold, so the
router left them there. The clock slew check (0.223 ns at worst, slow corner) and the
scan shift (18 chains, 7,634 flops) pass on c20; the data slew target fails as on z17
(0.783 ns at _62415_/A_N), and the cell split counts 25,013 cells added after
synthesis (3,678 clock buffers, 737 hold buffers, 708 diodes) and 2,053 resized.

5. Run c21: skew counted against the route, series buffers
==========================================================

Run c21 changes three things against c20. Each clock buffer is counted at 0.2 ns
against the arrival range, and a register takes buffers once, at its own pin or at a
gate above it. Buffers in series on the failing paths go where the one before is a
buf_8 or buf_16 and the two nets take at most 0.1 pF (on c20's worst path
rebuffer67618 and fanout57386, 0.24 ns). The trunks keep the ECO stage's guides, as
in z17. The script of c21 stands on branch ``c21`` (commit 19acfa8); main keeps
c20's (commit 8e6e698), so that the build gives the drop.

The first start stopped with GRT-0703 in ``remove_buffers`` inside the incremental
global route, and the second crashed on the removed buffers still listed among the
kept cells; the buffers are now removed by hand (loads moved to the input net) and
dropped from that list. The third start (14 threads, 1,862 s) removed rebuffer67618,
fanout57386 and rebuffer67621, gave 16 clock buffers and moved 10 launch registers
up, and routed clean (2,104 / 560 / 471 / 104 violations after iterations 0 to 3,
0 after iteration 5, one antenna round). Its own extraction read setup -0.157 ns at
14 endpoints. The whole sign-off run s21 (``-j 10``, recorded, then set back in
``runs/signoff.csv`` since c20 stays the drop) ended:

::

   SIGNOFF FAIL edp_unpacker (not signed off): 26 passed; failed: clocks; open: slack,
     electrical
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 166.62 ps (at most 150),
                        u_packer.word_head[7]$_DFF_PN0_/CLK; 3 of 7634 pins over
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.075715 ns,
                        u_packer.word_head[4]$_DFF_PN0_/Q to fifo_bank[1].u_sram.a_data[10];
                        3 of 16244 endpoints miss, by 0.1198 ns in all
   OPEN  electrical   118 pins over the slew limit at the slow corner

The project's clock check read link_clk at 2.506 / 0.607 ns (slow corner, max RC),
the latest pin now u_packer.word_select[2], which no step touched. The registers moved
up to the word gate's output (word_head[7] and word_head[8]) load the gate, an
sg13g2_slgcp_1, so its own tree comes later and the moved pins see 167 ps of slew.
Moving launch registers onto a gate's output or a net high in the tree changes the
tree's other arrivals, which the stage did not time again; c21 is not taken. The
drop stays c20, whose skew (0.674 ns) and trunk report are listed as open.

6. Open after this pass
=======================

- Setup -0.060 ns at one endpoint and 111 slew pins on c20 (run s20); link_clk skew
  0.674 ns and 37 trunk breaks on c20, which z17 met or had fewer of.
- The useful-skew step needs the tree's arrivals timed again after each move, with
  the new nets estimated, and a bound on the load that a moved register adds to the
  net it joins (c21: 167 ps of clock slew at the typical corner). Delaying capture
  registers is bounded by the skew limit, since the tree's own skew is 0.566 ns of
  the 0.6 ns; lowering the latest arrivals (u_packer's registers at 2.465 ns) would
  give the step room.
- The slew pins need buffers whose nets are estimated in the session, or a round
  that times the buffered nets on a placement estimate before the route.
- The testbench does not model the registers behind the configuration clock gate
  between a reset and the first CTRL arrival (section 2).
