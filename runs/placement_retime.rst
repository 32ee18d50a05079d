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

The runs are compared in the following table. p4 ran on RTL equal to commit 728159d
with the flow scripts of that morning.

=====  ==========================  ========  ========  =========  ==========
Run    RTL                         link_clk  pix_clk   TNS (ns)   failing
=====  ==========================  ========  ========  =========  ==========
p2     before retiming             -2.844    -2.808    -1192.0    803
p3     pixel side retimed only     -0.562     0.000     -40.0     192
p4     both sides (728159d)        -0.369    -0.373     -16.2     121
=====  ==========================  ========  ========  =========  ==========

The plan's bar for this stage is 5% of each period: -0.37 ns on link_clk and -0.42 ns
on pix_clk. Run p4 is within it on both clocks. Its cell area is 1,007,631 um2 in
65,726 standard cells at 54.35% row utilization after repair_design.

What failed or was not checked
==============================

- A repair_timing stage after p4 took pix_clk to -1.07 ns: it strung 30 and more
  rebuffer cells in a row on a side path of the timing generator's line count, which
  the kit's notes describe as a known behaviour of the tool. The repair stage needs
  the chains removed before it can be used to judge timing.
- The same flow run at 8 threads on the final scripts stopped without a message in
  repair_design after 18 minutes of global placement; it was restarted at 4 threads.
- Global routing of the placed design overflowed (33,574 in run p2, mostly Metal4),
  so routing has not been tried. Hold was not checked, and clocks were ideal.
