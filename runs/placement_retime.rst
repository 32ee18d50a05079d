=====================================
Retimed RTL: placement within 5%
=====================================

Both sides were retimed at the causes that runs p1 and p2 showed, each in its own
copy of the repository, and placed with the project flow (timing-driven global
placement, stitching, repair_design, legalization) at 4 threads. The figures are at
the slow corner with the grade derates and setRC parasitics from placement.

Causes and fixes
================

- The gearboxes used the frame's unit width from msa_capture without a register, a
  high-fanout net across the west band into the one-cycle window loop. msa_capture now
  announces the next width a cycle ahead and each gearbox loads its own copy.
- The packer decided the word, the residue level and the flush in one cycle. The word
  decision and the side fields are now registered a stage ahead, and the word data is
  read from the residue into the macro pin register in stage 7.
- The residue age limit moved from 2 to 5 cycles. A partial word written in every
  fill gap cost the pixel side a read cycle per transfer unit, which 30- to 48-bit
  units near their top rate cannot spare. With 5 cycles a burst's leftover joins the
  next burst's first word at those rates. The latency testbench measures 12 link
  cycles at worst, the bound.
- The unpacker's 288-bit insertion shifter became a 384-bit ring with registered
  pointers; the FIFO read decision and empty compare are prepared for both outcomes;
  the pacing remainder is kept in carry-save form; the line store's output select no
  longer waits for the generator's ready.

Results
=======

The runs are compared in the following table. Placement is the figure after
repair_design and legalization; repair adds the flow's repair_timing stage. p4 ran
on an intermediate RTL (the link side's first changes with the pixel side of that
time) and the morning's place.tcl, which kept the global placer's timing-driven
buffers. p5 is the committed state: RTL of commit 728159d with the committed flow
scripts, which no longer keep those buffers. The official build of that state gave
exactly p5's placement figures, so the flow repeats at a fixed thread count.

=====  ============================  ===========  ==================  ==================
Run    RTL and scripts               Stage        link_clk WNS (ns)   pix_clk WNS (ns)
=====  ============================  ===========  ==================  ==================
p2     before retiming               repair       -2.844              -2.808
p3     pixel side retimed only       placement    -0.562               0.000
p4     intermediate, older place     placement    -0.369              -0.373
p4     intermediate, older place     repair       -0.051               0.000
p5     728159d, committed scripts    placement    -5.213              -4.874
p5     728159d, committed scripts    repair       -0.270              -1.074
p6     728159d, chains removed       repair       -0.009              -0.082
=====  ============================  ===========  ==================  ==================

The plan's bar for this stage is 5% of each period: -0.37 ns on link_clk and -0.42 ns
on pix_clk. p5 met it on link_clk after repair but missed it on pix_clk by 0.65 ns,
because repair_timing had strung rebuffer cells one after another on a side path of
the timing generator's line count:

::

   rebuffer66413/X (sg13g2_buf_1)  2.314
   rebuffer66412/X (sg13g2_buf_1)  2.454
   ...
   rebuffer66393/X (sg13g2_buf_1)  4.850

The repair stage now removes every rebuffer cell driven by another rebuffer cell (86
in p6) and repairs again without inserting buffers. Run p6, the repair stage of the
official build at 6 threads on p5's placement, gave:

::

   setup repair: 320 s
   worst slack max -0.26
   rebuffer cells in chains: 86
   second setup repair: 339 s
   link_clk  -0.009  -0.028   5 failing of 9147
   pix_clk   -0.082  -0.272  11 failing of 5884
   pclk       0.000   0.000

Both clocks are within the bar, and nearly met. The placed design has 70,495 standard
cells, 1,052,519 um2 of cell area at 52.98% row utilization, and 15 pins over the
0.6 ns transition limit (worst 0.75 ns) after repair.

What failed or was not checked
==============================

- The 15 transition violations after repair were not repaired again.
- Not keeping the placer's timing-driven buffers cost about 5 ns before repair
  (p4 against p5 at placement). The flow keeps them out because one run that kept
  them demanded 103% of the global routing resources.
- A flow run at 8 threads stopped without a message in repair_design; the official
  build was restarted at 4 threads.
- Global routing of the placed design overflows (28,202 in p5, mostly Metal4), so
  routing has not been tried. Hold was not checked, and clocks were ideal.
