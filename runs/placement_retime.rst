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
=====  ============================  ===========  ==================  ==================

The plan's bar for this stage is 5% of each period: -0.37 ns on link_clk and -0.42 ns
on pix_clk. p4 met it at placement and nearly closed at repair. The committed state
meets it on link_clk after repair but misses it on pix_clk by 0.65 ns. p5's placement
has 63,567 to 65,726 standard cells and a global route estimate overflow of 28,202.

What failed or was not checked
==============================

- In p5 the repair stage strung over 30 rebuffer cells in a row on a side path of the
  timing generator's line count, and the pix_clk miss after repair comes from that
  chain, which the kit's notes describe as a known behaviour of the tool. Removing
  such chains and repairing again is the next step.
- Not keeping the placer's timing-driven buffers cost about 5 ns before repair
  (p4 against p5 at placement). The flow keeps them out because one run that kept
  them demanded 103% of the global routing resources.
- A flow run at 8 threads stopped without a message in repair_design; the official
  build was restarted at 4 threads.
- Global routing of the placed design overflows (28,202 in p5, mostly Metal4), so
  routing has not been tried. Hold was not checked, and clocks were ideal.
