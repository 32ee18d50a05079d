==============================
edp_unpacker integration notes
==============================

1. Block
========

edp_unpacker is delivered as one hard macro for IHP SG13G2. It holds its own clock
trees, power grid up to TopMetal1 and nine SRAM macros. Signals use Metal1 to Metal5,
the supply pins are the TopMetal1 straps, and TopMetal2 is left free for the chip.
The ports, registers and their behaviour are specified in the document edp_unpacker
interface, and the function in the edp_unpacker specification.

2. Views
========

The hand-off views are built by ``make`` from the repository and the installed tools,
as listed in the following table. Where a view is not yet built by the flow, the README
says so.

==================  ============================================  =====================
View                Content                                       Make target
==================  ============================================  =====================
GDS                 layout with fill, top cell ``edp_unpacker``   ``views``
LEF                 abstract with pins and obstructions           ``views``
Liberty             one file for each corner, written alone       ``views``
Netlist             final Verilog netlist                         ``views``
SPEF                parasitics for each corner                    ``views``
SDC                 ``constraints/func.sdc``, ``shift.sdc``       in the repository
Grade script        ``constraints/grade.tcl``                     in the repository
Trunk report        clock trunk segments, layer and width         ``views``
==================  ============================================  =====================

Each Liberty view is written in a session with a single corner loaded, because a
session with several corners gives the fast view the slow clock-to-output and hides
hold misses at the chip level.

3. Clocks and resets
====================

The three clocks are mutually asynchronous and need no phase relation at the chip
level. Their periods and the insertion delay and skew of the block's own trees are
given in the following table.

==========  ==========  =================  ==========================================
Clock       Period      Insertion delay    Notes
==========  ==========  =================  ==========================================
link_clk    7.407 ns    at most 2.7 ns     south-west corner pin, Metal5
pix_clk     8.333 ns    at most 2.7 ns     middle of the east edge, Metal5
pclk        20 ns       not limited        north edge
==========  ==========  =================  ==========================================

In the ``shift`` mode every clock runs at 40 ns from its own port, and ``scan_en`` and
``test_mode`` are both 1. Each reset is asserted asynchronously and released through
the block's own synchronizer. A reset must be held low for at least 320 ns, which is
16 pclk periods. Each reset may be applied alone at any time; the outcome is
specified in the interface document.

4. Port timing
==============

The budgets below are counted from the mean clock arrival at the block's registers,
with each input driven by an sg13g2_buf_4 and each output loaded with 20 fF.

=============  ================  ==========  =============================
Ports          Clock             Input       Output
=============  ================  ==========  =============================
``phy_*``      link_clk          3.0 ns
``vid_*``      pix_clk           4.2 ns      4.2 ns
``apb_*``      pclk              9.0 ns      9.0 ns
``scan_in*``   each chain's own  12.0 ns     (shift mode)
``scan_out*``  each chain's own              12.0 ns (shift mode)
=============  ================  ==========  =============================

5. Pins
=======

The data flows from west to east, and the pins are placed on the edges in the
following table.

=======  =========================================================  ==========
Edge     Pins                                                       Layer
=======  =========================================================  ==========
west     ``phy_*``, each lane's pins at its lane's height, lane 0   Metal3
         southmost; ``link_clk`` as the southmost pin               Metal5
east     ``vid_*``; ``pix_clk`` in the middle                       Metal3, 5
north    ``apb_*``, ``pclk``                                        Metal4
south    resets, ``scan_en``, ``test_mode``, ``scan_in*``,          Metal4
         ``scan_out*``
=======  =========================================================  ==========

6. Power
========

The block has one supply pair, VDD and VSS at 1.2 V nominal. Its pins are the
TopMetal1 straps, which run north to south across the whole block. The chip connects
them from TopMetal2. The static drop limit of 3% of the supply applies to the block
from its TopMetal1 pins. The grid is sized so that the rails take at most half of it,
and the chip's own grid drop adds to the block's, so the chip must budget its part of
the drop to the TopMetal1 pins separately.

7. Test
=======

The block has full scan with 18 chains of at most 500 flops, each within one clock
domain (10 on link_clk, 6 on pix_clk, 2 on pclk), so no lockup latch is needed. The
SRAM BIST pins are tied inactive inside the block.

8. Clock-domain crossings
=========================

Every port except the resets and the test controls is timed to one clock (section 4),
so no crossing leaves the block. The resets are asynchronous inputs, and ``scan_en`` and
``test_mode`` are constant in each mode. A chip-level crossing check can take the block
on these terms. Inside, signals pass between the three clocks only at the points in the
following table.

==========================  ======================  ==========================================
Signal                      Clocks                  Structure
==========================  ======================  ==========================================
reset ports                 asynchronous to each    two-flop reset synchronizer
                            domain
domain reset state          each to the other two   two-stage synchronizer
FIFO write pointer          link_clk to pix_clk     Gray code, three-stage synchronizer
FIFO read pointer           pix_clk to link_clk     Gray code, three-stage synchronizer
FIFO words                  link_clk to pix_clk     two-port SRAM, read behind the pointers
line event                  link_clk to pix_clk     toggle, two-stage synchronizer
CTRL and ERR_CLEAR          pclk to link_clk and    four-phase handshake with a held word
                            pix_clk
attribute and counter       link_clk and pix_clk    four-phase handshake with a held word
copies                      to pclk
==========================  ======================  ==========================================

A handshake word stays in its source register until the destination acknowledges it,
and the destination register is loaded through a clock gate that opens on the
synchronized request. Every path between two clocks is bounded by a maximum delay of
7.4 ns, with no hold check. The crossings are listed in ``signoff/edp_unpacker.toml``
for the sign-off crossing check.

In the ``func`` mode each ``scan_out`` port follows the last flop of its chain, so the
chip must not use these ports outside scan shift.
