==============================================
First synthesis: size, window and scan chains
==============================================

The first full-size synthesis ran on the RTL of commit 2464362 with the pixel-side
units of that morning's working tree (committed next as 1415ac7). Every unit and all
nine macros were in. It set the gearbox window and the scan chain count.

Figures
=======

The counts of the two ABC mappings are compared in the following table. Buffers and
tie cells are left out of the logic count, as sign-off counts them.

================================  ===========  ==============
Item                              plain ABC    delay script
================================  ===========  ==============
Cells with buffers and ties       37,915       104,895
ABC buffers                       few          52,660
Flops                             7,278        7,403
Cell area, macros aside (um2)     about 674k   about 878k after scan
================================  ===========  ==============

The flow maps with the delay script and removes its buffers at the floorplan. The
flops per clock domain, traced from the clock ports, were 4,370 on link_clk, 2,586 on
pix_clk and 461 on pclk.

Decisions
=========

The planned size is about 31,000 cells. The first synthesis is about 38,000 cells with
plain mapping, above the plan, and the packer alone is about 15,000 cells in a
unit-level synthesis (its 16-unit residue with an eight-way write and a sixteen-way
read rotation). GEARBOX_BITS was therefore set to 79, the smallest window the design
supports (P + 31 for 48-bit units), to come nearest the plan. The saving is a few
flops a lane, so the block stays above the planned count; it is neither padded nor
cut.

The scan chain count is the sum over the domains of ceil(flops / 450):
10 + 6 + 2 = 18. SCAN_CHAINS was set to 18 in the RTL.

Not checked
===========

The per-module split was taken from the unit-level syntheses of each unit's author,
not from one hierarchical run of the whole design.
