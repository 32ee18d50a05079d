=================================================
Fourth repairs: STATUS format and layout b27
=================================================

STATUS of the RTL of c955c17 could show link_packing 0 with the fmt and bpc of a frame
that was never packed. ``msa_capture`` loads fmt and bpc on the format gate, whose
enable is the frame decision (accept), since the lanes take the unit size from them in
that cycle. packing rises from accept_now one cycle later, two where the MSA closes in
the decision cycle (accept_late), and not at all where hold (a resync or the pixel
side's reset) comes in the cycle after the decision. The link copy loop sampled fmt,
bpc and packing at any link edge, so a sample at the edge between the decision and
packing's rise carried the new format with link_packing 0. The edp_unpacker
interface, section 4.3, gives fmt and bpc as the format of the frame being packed and,
while link_packing is 0, of the last frame packed.

The repair adds status_fmt and status_bpc to ``msa_capture``: they load from fmt and
bpc on the header gate, whose enable is accept_now, the edge at which packing rises,
and reset to 0 with the link domain. The link copy loop carries them in place of fmt
and bpc. A frame whose packing never starts leaves them unchanged. fmt, bpc and all
that the lanes and the packer read are unchanged; the change is five flops.

Test
====

The testbench gained the run status_format. Each trial stops packing and sends the
next frame in a format other than the last one packed: 42 trials by a resync (enable
written 0 and then 1 in the frame's first blank line), 12 by a link reset and 12 by a
pixel reset of 400 ns around the MSA of the frame before. The trial frame's MSA lies at
the start of the last blank line or ends 0, 1, 2, 3, 4 or 6 symbols before the BS that
opens the frame; the source model gained the setting msa_tail for the latter. In 15
trials the MSA's SE and the frame's VB-ID came in one link cycle, which the run counts
from the source's symbol positions and requires at least once. STATUS is read back to
back, every 60 ns, from each disruption (250 ns after a reset's release) until 60 link
cycles after the frame's first BS. A read with link_packing 0 must show the format of
the last read with link_packing 1, or 0 after a link reset, and the trial frame must
be read as packed in its own format. The copy loop samples the link side about once
in ten link cycles, so a trial meets the window of one or two cycles only now and
then; the trials spread over the loop's phase because the clocks are not related.

The run on the two RTLs, with the testbench of commit 469704b:

::

   RTL of c955c17
   NOTE status_format: 2232 STATUS reads over 66 trials, 21 with link_packing 0 and the
        format of a frame not packed; 15 trial MSAs closed in the link cycle of their
        frame's VB-ID
   NOTE status_format: trials with such a read: 5 of 42 after a resync, 1 of 12 after a
        link reset, 2 of 12 after a pixel reset, 3 of 15 with the MSA closed in the
        VB-ID's cycle
   ERROR 7373.2 ns: resync, then RGB/12 with its MSA at the blank line's start: STATUS
        reads 00000308: link_packing 0 with fmt 0 and bpc 3, the last frame packed had
        fmt 0 and bpc 1 (frame 3, RGB/12, starts next)
   BENCH FAIL (21 errors)

   repaired RTL
   NOTE status_format: 2232 STATUS reads over 66 trials, 0 with link_packing 0 and the
        format of a frame not packed; 15 trial MSAs closed in the link cycle of their
        frame's VB-ID
   BENCH PASS

The case where hold comes in the cycle after the decision is not reached by the run:
the bench cannot place a resync or a pixel reset on one link edge through their
synchronizers, and a frame whose packing rose for less than one read period is not
seen from the ports. The repair covers it by construction, since status_fmt and
status_bpc load only on accept_now, which hold blocks.

Results
=======

The results on the repaired RTL (commit 469704b) are given in the following table.
The four sets of ``tests/repairs/before.sh`` ran side by side, one ``run.sh`` process
a set with the script's own arguments.

================================  =====================================================
Check                             Result
================================  =====================================================
``tests/repairs/run.sh``          REPAIRS PASS, 13 of 13 runs pass
``tests/repairs/before.sh``       9 of 9 fail on 4b1c2d7, 2 of 2 on 6414e3c, 1 of 1 on
                                  f7c297d, status_format fails on c955c17
``tests/run_latency.sh``          LATENCY PASS, 12 cycles at worst over 96,000 units
Sign-off's lock, design, bench,   PASS: bench 17 of 17 items (300 s), coverage 98.3%
coverage and mutant checks        lines and 97.4% branches by the design's own bench,
(``--only ... -j 4``)             mutants: survivors 13, 20 and 30 (mutant 10 set aside
                                  by rule and redrawn), 86.7% by the design's own
                                  bench, control 100% (859 s)
``tests/faults/run.sh``           FAULTS PASS: clear_in_flight catches the fault of
                                  faults.txt (ctrl symbol counter 1 after the clears
                                  at 1 idle pclk period)
``tests/recovery/run.sh 2``       RECOVERY PASS, slow frame at half rate and
                                  header_drop
``tests/multicycle/run.sh``       MULTICYCLE PASS: 4 runs, 17 lane-count changes, 8
                                  while packing, 0 violations
``tests/multicycle/fault_run.sh``  MULTICYCLE FAULT PASS: 41 violations on the faulty
                                  msa_capture
``make faults-miss``              FAULTS-MISS PASS: the script fails on the registers
                                  run, which does not catch the fault
``scripts/four_state.sh``         FOUR-STATE PASS on run b27's synthesized netlist,
                                  2,406 pixel cycles, no unknown control output
``tests/mutants/run.sh``          MUTANT PROOFS PASS: 14 tasks (the proofs of the
                                  surviving mutants and their bad inputs)
================================  =====================================================

Layout b27
==========

The repaired RTL was laid out from synthesis on a new machine with no stage kept (run
b27, 12 threads), with the flow scripts of commit f3c2d79 unchanged, the flow of runs
b26, r26 and u26. Synthesis gave 54,416 cells (c955c17: 54,455), and the frozen
outline of 333 rows holds them at a starting utilization of 46.74%, as on c955c17
(the outline search would take 335 rows, a die over the locked area).

::

   stage      link_clk   pix_clk    TNS      hold      overflow / violations   time
   place      -5.330     -4.222     -3194                                      2,073 s
   repair     -0.915     -0.046     -4.6                                         590 s
   cts        -0.300     -0.099     -1.8     +0.033                            1,440 s
   groute     -0.737     -0.660     -70.8              49, 0 after repair      4,442 s
   droute     -1.268     -0.275     -55.8              119 violations          7,814 s

The clock tree stage gives link_clk insertion 2.421 ns and skew 0.320 ns at the slow
corner on placement parasitics (b26: 2.865 and 0.638 ns, with 4 skew buffers ahead of
the format gate), pix_clk 2.132 / 0.217 ns. The global routing stage's first route
overflowed at 49 points (b26: 20); its repair on slow-corner wires scaled 1.3 ended at
-0.087 ns on those wires, while on the platform's own wire values the worst paths are
the FIFO write data, u_packer.word_head[6] to fifo_bank[1].u_sram.a_data[15] at
-0.737 ns: after the packer's word logic the path crosses to the bank's input
register through a string of seven sg13g2_buf_4 wire buffers, about 2 ns, and
u_timing.region[0] to u_line_store.queue[1].entry[48] at -0.660 ns (pix_clk). The
detailed route took 7,565 s (b26: 5,718 s) and ended at its bound with 119
violations (88 shorts and 31 spacing faults; iteration counts 50,381, 27,450, 25,318,
2,780, 831, 314, 226, 200, 161, 121, 119) and 52 nets over the antenna ratio. On its
own extraction setup is -1.268 ns at 156 link_clk endpoints (fifo_bank[1] -1.268,
fifo_bank[2] -1.159, fifo_bank[0] -0.795, u_packer -0.717 at 100) and -0.275 ns at
127 pix_clk endpoints (u_line_store), against r26's -0.507 and -0.137 ns.

The worst routed path, timed again in a session of its own on r27's database and
extraction (slow corner, propagated clocks, the func mode's path exceptions), runs
from u_packer.word_head[0] (clock at 2.171 ns behind a clone of the packer's word
gate) through the word logic and a chain of bypass and wire buffers to
fifo_bank[1].u_sram.a_data[6], whose clock comes at 1.933 ns behind a clone of
u_fifo_write's word gate: bypass_44 (sg13g2_buf_4) drives 0.424 pF with 0.537 ns of
slew, and the wire buffer after it takes 0.717 ns. The global route gave the same
path kind -0.737 ns; its detailed wires are longer still. The FIFO banks' input
registers sit by the banks, far from the packer, so the word logic's output crosses
most of that distance in one cycle. These paths, the capture clock's lead over the
launch clock and the weak bypass buffers are what a closing round or a placement
change would have to address; neither was tried in this session.

The route fix stage (``flow/route_fix.sh``) started on r27's 119 markers: one net
(net62359) got guides round the macros over 85 GCells, wires were removed from 1,457
nets and the 23 trunk nets, and its first session's route came down from 2,346
markers to 26, after which the session ended for new guides (status 3). The second
session gave net64856 guides round the macros over 84 GCells and removed the wires of
1,016 nets and the 23 trunk nets; it was routing when this record was written (5 h
50 min into the session), with the antenna rounds still to come. The stage did not
end within the session's landing time, so b27 has no final database, GDS, views,
clock checks or sign-off run, and u26 of c955c17 stays the last finished layout.

Not run in the session: the route fix stage to its end, the closing round, the final
stage, GDS and views of b27, its sign-off run, the project's clock, trunk, target
and scan checks on it, the hand-off set, ``make signoff`` from a clean clone, and CI
on the landing commit (CI runs on each landing).
