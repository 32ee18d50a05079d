==========================
edp_unpacker design review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work began, and the
changed architecture was reviewed again. The first routed layout was reviewed as well.
Each finding below was shown with a failing case and led to a change in the
specification. The findings are given in the following table, R1 to R11 from the first
review, C1 to C4 from the second, and I1 to I9 from the review of the first routed
layout.

===  ==================================  ======  ==================================  ==============================
ID   Failing case                        Level   Fix                                 Covered by
===  ==================================  ======  ==================================  ==============================
R1   1 lane, RGB 8, 148.5 Mpix/s needs   high    The gearbox cuts up to two units    +test=lanes at the top RGB 8
     1.10 units a cycle against one, so          a cycle (final rule in C3).         rate of 1 and 2 lanes, latency
     175 pixels queue at line end                                                    testbench
R2   4 lanes, 480 Mpix/s, 64-symbol      high    Units packed at their own width,    +test=latency, latency
     TUs: 18-bit units behind one FIFO           k to a word, so the FIFO takes a    testbench on every pixel
     beat a cycle take 14 to 15 cycles           burst at the lanes' rate
R3   4:2:0 8 bits at 240 Mpix/s: a       high    4:2:0 pairs cross the FIFO as       +test=latency (its 4:2:0 part)
     lower line needs 14 writes for 28           units, and the join moves to the    with the latency assertion
     pixels, 18 to 21 cycles                     pixel side
R4   4:2:0 paced like other formats:     high    de low in the upper line, lower     +test=latency, 3,840-pixel
     the upper line underflows, the              line at twice the rate with upper   pairs, no FIFO over- or
     lower overflows near pixel 1,000            and lower beats alternating         underflow
R5   4:2:2 8 bits (16-bit units) was     high    The gearbox accepts 16-bit units    +test=formats
     rejected, giving no picture
R6   Workload of 540 Mpix/s with no      medium  Long line period, FIFO peak of      +test=workload, FIFO
     fill cannot drain at 480 Mpix/s             about 136 words derived             occupancy check and FIGURE
R7   Format and attributes not tied to   medium  Two header words ahead of every     +test=attributes,
     frames, and a single-domain reset           frame, CTRL resent after a reset,   +test=resets
     loses them                                  resume at a frame start after MSA
R8   A link reset with both pointers at  medium  Replaced by the peer-reset scheme   +test=reset_sweep_link
     137 jumps five Gray bits, and a             of C2
     stale entry leaves with vid_valid
R9   5,200, 1,600 and 800 flops need     medium  N = sum over domains of             project scan check, shift
     11 + 4 + 2 = 17 chains of 500,              ceil(flops / 450), set at the       simulation through every
     not the 16 of a flat count                  first synthesis to 10 + 6 + 2 = 18  chain
R10  Outline without halos: rows at      high    46% over the core less macros,      project floorplan check in CI,
     62% at synthesis, about 80% after           halos and keep-outs, about          global route of the routed
     scan and repair                             2.6 mm2                             runs in runs/
R11  A line-store pair puts about 266    high    Channels with a band of rows, 70    global route of the first
     nets through 40 um with no rows             um (FIFO) and the stack's height    placement (run g1), trials p7
     for pin registers                           less 70 um bands (line store,       to p10 (record routability),
                                                 301.8 um, after 110 um overflowed   runs p11, b3 and p12 (record
                                                 at the mouths); bypass buffers      floorplan_channels)
                                                 beside the stacks
C1   RGB 6, 4 lanes, 480 Mpix/s,         high    Partial word when the oldest        +test=latency, latency
     64-symbol TUs: after five TUs four          residue unit reaches the age        testbench on every pixel
     pixels wait through the fill, 16            limit, and at line end
     cycles
C2   A reset of one domain clears FIFO   high    Peer flag one stage shorter than    +test=reset_sweep_*,
     pointers asynchronously while the           the pointer synchronizer, clear     +test=resets
     other domain reads them                     in the running domain, resume
                                                 when both are out of reset
C3   1 lane, RGB 10, 140 Mpix/s: one     high    Two units cut whenever 2P bits      +test=lanes, latency
     cut a cycle loses pixels, 2 bits            are present, every format at link   testbench
     gained a cycle                              rate with W >= P + 31
C4   Blanking beats and the fixed line   medium  The blanking-end event sets the     +test=backpressure
     start conflict when the output              line start, and the back porch      (pix_clk 0.3% slow, stalls)
     has no spare cycles                         absorbs the difference
I1   Case 5 of the second review: RGB 8  high    A dropped word cuts the frame       +test=header_drop, make
     into RGB 10 at 480 Mpix/s with              until a header pair fits, which is  recovery
     vid_ready low. The header pair              written whole and marked. The
     meets the full FIFO, and the                pixel side drops the FIFO up to it
     10-bit units are cut as 24-bit
     units
I2   A slow frame at half its rate       high    Late units dropped in vertical      make recovery (late-line
     leaves every later line one event           blanking, and a frame number read   probe, header_drop)
     late, and an overflow with short            at each line event opens every
     lines a FIFO depth behind, until a          frame's first line as line 0
     pixel reset
I3   The line store column splits the    high    Line store banks back to back at    global route trials b9, b10,
     pixel side, and the second bank's           the north and south core edges,     b11 against b6 and g11 (record
     pin edge takes through-traffic              inner banks facing the pixel        floorplan_data_flow), closure
     (b6: 186 of 291 overflow there)             region, stack at the east halo      runs b12 to b14 (record
                                                 (edges), FIFO channels of 130 um    closure_first)
I4   Antenna rounds after detailed       high    Diodes placed on the guides in the  trials g10 and g11, runs b12
     routing raised r6's 420 violations          global routing stage, no repair     and b13 (record
     to 2,586                                    round after detailed routing        closure_first); r13 routed
                                                                                     with no violation in 8
                                                                                     iterations, 57 nets over the
                                                                                     ratio left to the ECO stage
                                                                                     (record closure_second); ECO
                                                                                     run e16 routed with no
                                                                                     router violation in 10
                                                                                     iterations, 50 nets left
                                                                                     (record closure_third); run
                                                                                     e17 41 nets (run s17); the
                                                                                     sizing round's run z17 0
                                                                                     nets (run w17)
I5   474 trunk segments on Metal2 and    high    Only the trunk nets route as clock  guides of b12 and b13; trunk
     Metal3 (r6)                                 nets in global routing, on Metal4   report on r13: 153 segments
                                                 and Metal5, and detailed routing    on Metal4 and Metal5 at
                                                 follows their guides                double width, 7 breaks next
                                                                                     to pins; on z17 128 segments
                                                                                     and 8 breaks on 3 nets (up
                                                                                     to 47.52 um on Metal3), open
I6   u_packer.g_entry[14] clocked 4.106  high    Cause: a latency chain's clock net  record closure_first; sign-off
     ns against a mean of 2.229 ns               detoured round a full FIFO channel  clocks check on r13 (run s13):
                                                 mouth (2,930 um of guides for 424   port skew 0.206 ns, clock
                                                 um); the edges arrangement removes  skew 0.499 ns, latency 2.024
                                                 the congestion                      ns, slow corner; run w17 on
                                                                                     z17: port skew 0.206 ns,
                                                                                     latency 2.013 ns
I7   FIFO bank 1's read data pins at     medium  A fixed buffer in the first row     b9 and b13 at global route;
     482 fF against 64 fF                        past the halo at every SRAM output  sign-off electrical check on
                                                 with a load (399)                   r13 (run s13): no pin over a
                                                                                     capacitance limit
I8   No account of the growth from       medium  Cells added after synthesis split   record closure_first, make
     53,668 cells after synthesis to             by kind in the run record           cell-kinds
     77,906 after the tree
I9   Pending row cells_limit held a      low     Planned size from one synthesis     specification section 1,
     ceiling as the planned size                 with its split by unit in the       signoff/pending
                                                 specification, row removed
===  ==================================  ======  ==================================  ==============================

The fixes are specified in the edp_unpacker specification: R1 and C3 in section 4.3,
R2 and C1 in sections 4.5 and 5, R3, R4 and R6 in sections 7.2 to 7.8, R7 in section
4.6, R8 and C2 in section 9, R9 in section 11, R10 and R11 in section 12, C4 in section
7.7, I1 in section 6.3, and I2 in sections 7.3 and 7.9. Four points that remain open are
listed in its section 17, Known limitations.
