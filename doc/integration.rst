==============================
edp_unpacker integration notes
==============================

1. Block
========

edp_unpacker is delivered to chip integration as one hard block for IHP SG13G2. It
holds its own clock trees, its power grid up to TopMetal1 and nine SRAM macros. Its
signals use Metal1 to Metal5, its supply pins are TopMetal1 straps, and TopMetal2 is
left to the chip. The ports, registers and their behaviour are specified in the
document edp_unpacker interface, and the function in the edp_unpacker specification.

The figures in these notes come from run z17, the layout of the frozen RTL (commit
b2bfbf7) on the ``edges`` floorplan after the ECO stage's repair of the routed layout
r13 (run e17) and the sizing and antenna round on its routed wires, from sign-off run
w17 on z17 and from the project's own checks on it, unless a row names another run.
The hand-off set of z17 was built with ``make handoff RUN=z17``, and its integration
check passes. The ECO stage and the sizing round keep the floorplan, the pins and the
power grid, so figures of those read on r13 hold for z17. A few figures were read only
on run r6, the earlier layout of RTL 427e3ca on the column floorplan, and each of them
names that run. The block is not signed off, and section 13 lists what is open on
z17.

2. Hand-off set
===============

2.1 Files
---------

``make handoff RUN=name`` builds the set in ``build/handoff`` from the final layout,
where RUN names the run that built that layout (as in the runs table). It builds every
view that is missing or out of date, from a clean checkout too. The set holds the files
in the following table.

=================================  ========================================================
File                               Content
=================================  ========================================================
``edp_unpacker.gds``               layout, top cell ``edp_unpacker``
``edp_unpacker.lef``               abstract: pins, supply pins and obstructions
``edp_unpacker.v``                 final netlist, filler cells left out
``edp_unpacker_max.spef``          parasitics for the slow corner
``edp_unpacker_nom.spef``          parasitics for the typical corner
``edp_unpacker_min.spef``          parasitics for the fast corner
``edp_unpacker_C_M.lib``           timing model for corner C (slow, typ, fast) and mode M
                                   (func, shift), six files
``edp_unpacker_func.sdc``          constraints of the functional mode
``edp_unpacker_shift.sdc``         constraints of the scan shift mode
``grade.tcl``                      the grade script
``clock_trunk_report.txt``         clock trunk segments of the final layout, with verdict
``NOTES.txt``                      what each file is, and the points of this section
``MANIFEST``                       sha256 of every file, with the run and the commit
=================================  ========================================================

The manifest gives every file with its checksum, the run named by RUN and the commit
of the checkout (marked ``-dirty`` when the checkout had changes). Its second line
gives the checksum of the final database. Every view and the trunk report carry that
checksum in their first lines, so a view written from another layout is recognized.
The GDS and the grade script are tied to the layout by the manifest alone.

The SDC files are written by OpenROAD from ``constraints/func.sdc`` and
``constraints/shift.sdc`` with every value resolved, so they source nothing. They were
written at the slow corner. Their port delays refer to a register clock pin
(``-reference_pin``) whose arrival is the mean of the clock's registers at that corner.

2.2 RC corners
--------------

The kit's extraction rules (``IHP_rcx_patterns.rules``) hold one nominal RC corner.
Sign-off times the slow corner with that extraction's capacitance times 1.12 and the
fast corner with it times 0.88, and the set gives the same three files. Resistance is
not scaled. Each Liberty view was written from the SPEF of its corner. The total wire
capacitance that sign-off's parasitics check measured on run z17 (run w17) is given in
the following table. On run r6 the set's min SPEF held sign-off's figure for the fast
corner. The totals of z17's own SPEF files were not read.

===========  ==========  ==============  =============
SPEF         Factor      Corner          Capacitance
===========  ==========  ==============  =============
max          1.12        slow            1,211.4 pF
nom          1.00        typical         1,081.6 pF
min          0.88        fast            951.8 pF
===========  ==========  ==============  =============

2.3 Integration check
---------------------

``make handoff`` ends with ``scripts/check_handoff.tcl``, which reads the set as chip
integration would. It checks every file against the manifest and every view's stamp
against the layout. Then, in a fresh OpenROAD session for each Liberty view, it reads
the flow platform's technology LEF, the abstract and that Liberty view, instantiates the
block in a one-instance top (``chip_top``) built from the netlist's ports, links it and
lists every port with its edge, layer, position and timing arcs. It fails on a port that
the abstract or the Liberty view lacks or gives another direction, on an extra pin, on a
clock port that the model does not mark as a clock, on an arc related to a pin other
than a clock port and on an output without an arc. Inputs without an arc are listed. Its
report is ``build/flow/reports/handoff_check.txt``. On the set of run z17 (17 files and
the manifest) it passes in all six sessions.

The check also fails on a required file missing from the manifest and on files of
more than one run or commit. ``make test-handoff`` shows that it refuses five bad sets:
a Liberty view stamped with another database (the global route's), an abstract
without the pin of ``vid_valid``, a netlist changed after the manifest was written, a
set without the max SPEF, and a manifest line that names another run. On the set of
run z17 it passed the set and refused all five bad copies.

3. Pins
=======

The data flows from west to east, and the pins follow it. Their places on run r13,
as the integration check lists them, are given in the following table, with positions
measured from the south-west corner of the die (2,537.76 x 1,281.42 um) to the pin's
centre. They are the same as on run r6, since the pins are placed from the outline and
not from the macro arrangement. Signal pins are 0.21 um wide and reach 1 um into the
block, and the clock pins on Metal5 are 0.42 um wide.

=====  =========  ====================================  ==============================
Edge   Layer      Pins, in order along the edge         Place
=====  =========  ====================================  ==============================
west   Metal5     ``link_clk``                          y = 31.50 um, southmost pin
west   Metal3     lane 0 to 3, south to north. Each     pitch 1.68 um, each lane's 36
                  lane l: for s = 0 to 3,               pins centred on its quarter of
                  ``phy_ctrl[4l+s]`` then               the core, y = 139.44 (lane 0
                  ``phy_symbol[32l+8s]`` to             first) to 1,141.98 um (lane 3
                  ``phy_symbol[32l+8s+7]``              last)
east   Metal5     ``pix_clk``                           y = 640.50 um, the middle
east   Metal3     ``vid_data[0]`` to ``vid_data[76]``   pitch 1.68 um, y = 511.14 to
                  south of pix_clk, then                769.86 um
                  ``vid_data[77]`` to
                  ``vid_data[143]``, ``vid_valid``,
                  ``vid_ready``, ``vid_hsync``,
                  ``vid_vsync``, ``vid_de``,
                  ``vid_pixel_valid[0]`` to ``[3]``,
                  ``vid_lower_line`` north of it
north  Metal4     west to east: ``apb_paddr[0]`` to     pitch 1.92 um, x = 1,184.64 to
                  ``[11]``, ``apb_psel``,               1,353.60 um, pclk at
                  ``apb_penable``, ``apb_pwrite``,      x = 1,269.12 um
                  ``apb_pstrb[0]`` to ``[3]``,
                  ``apb_pprot[0]`` to ``[2]``,
                  ``apb_pready``, ``apb_pslverr``,
                  ``apb_pwdata[0]`` to ``[19]``,
                  ``pclk``, ``apb_pwdata[20]`` to
                  ``[31]``, ``apb_prdata[0]`` to
                  ``[31]``
south  Metal4     ``link_rst_n``                        x = 49.92 um
south  Metal4     ``presetn``, ``scan_en``,             x = 1,266.72, 1,269.12 and
                  ``test_mode``                         1,271.04 um
south  Metal4     ``scan_in[c]`` and ``scan_out[c]``    chain c at x = 80.16 +
                  for c = 0 to 17, west to east         139.87 c um (scan_in), its
                                                        scan_out 1.92 um east
south  Metal4     ``pix_rst_n``                         x = 2,487.84 um
=====  =========  ====================================  ==============================

Each scan port pair stands within 0.5 um of the listed place, since pins snap to the
0.48 um grid. The integration check lists every pin with its exact place.

4. Clocks
=========

4.1 Entry pins and trees
------------------------

The three clocks are mutually asynchronous and need no phase relation at the chip
level. Each enters at one pin and is distributed by the block's own tree. The trees of
run z17, with the trunk nets counted in its trunk report, are given in the following
table.

==========  ===========  ===========  ===================================================
Clock       Period       Shift        Entry and tree
==========  ===========  ===========  ===================================================
link_clk    7.407 ns     40 ns        west edge, Metal5, south-west corner. A buffered
                                      trunk of 11 nets to 9 taps, leaf trees below them
pix_clk     8.333 ns     40 ns        east edge, Metal5, middle. A buffered trunk of 12
                                      nets to 7 taps, leaf trees below them
pclk        20 ns        40 ns        north edge, Metal4, middle of the APB pins. One
                                      ordinary tree
==========  ===========  ===========  ===================================================

4.2 Insertion delay and skew
----------------------------

The port budgets of section 5 count from the mean clock arrival at the block's
registers, so the chip aligns its own registers to that mean. The arrivals that
sign-off measured on run z17 (run w17) are given in the following table, at the slow
corner with max RC, the typical with nominal RC and the fast with min RC. Skew is the
spread of the registers on port paths, and every one of them is within its limit.

==========  ============  ============  ============  ==============  ==========
Clock       Mean, slow    Mean, typ     Mean, fast    Port skew,      Limit
                                                      slow
==========  ============  ============  ============  ==============  ==========
link_clk    2.013 ns      1.268 ns      0.855 ns      0.206 ns        0.5 ns
pix_clk     1.728 ns      1.091 ns      0.736 ns      0.137 ns        0.5 ns
pclk        1.209 ns      0.752 ns      0.496 ns      0.059 ns        0.6 ns
==========  ============  ============  ============  ==============  ==========

Over all registers, the project's clock check (``make clock-checks``) gives the
figures in the following table for run z17 with the set's SPEF files and the grade's
derates, latest arrivals.

==========  ===========================  ===========================  ==============
Clock       Slow: insertion / skew       Fast: insertion / skew       Limit
==========  ===========================  ===========================  ==============
link_clk    2.465 / 0.566 ns             1.009 / 0.185 ns             2.7 / 0.6 ns
pix_clk     2.048 / 0.360 ns             0.856 / 0.134 ns             2.7 / 0.6 ns
pclk        1.363 / 0.197 ns             0.562 / 0.084 ns             none
==========  ===========================  ===========================  ==============

The same check measures the slew at every pin of the clock trees against the 0.3 ns
limit. On run z17 the worst pin is clock_delay64744/A on link_clk at 0.223 ns (slow
corner, max RC, in both modes), pix_clk reaches 0.170 ns and pclk 0.106 ns, and no
clock pin exceeds 0.103 ns at the fast corner.

The Liberty views give each clock pin's earliest and latest register arrival as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a chip clock tree can
take as the pin's insertion delay. They carry no derate (section 10). The first value
of each arc in the ``func`` views of run z17 is given in the following table.

==========  ===================  ===================  ===================
Clock       slow (min / max)     typ (min / max)      fast (min / max)
==========  ===================  ===================  ===================
link_clk    1.654 / 2.211 ns     1.049 / 1.381 ns     0.716 / 0.910 ns
pix_clk     1.462 / 1.829 ns     0.925 / 1.151 ns     0.627 / 0.769 ns
pclk        0.926 / 1.133 ns     0.580 / 0.714 ns     0.387 / 0.480 ns
==========  ===================  ===================  ===================

5. Constraints
==============

5.1 Modes
---------

The block has two modes. In ``func`` the three clocks run at their periods, and
``scan_en`` and ``test_mode`` are 0. In ``shift`` every clock runs at 40 ns (25 MHz)
from its own port, and ``scan_en`` and ``test_mode`` are 1. Every mode applies the grade
script (section 10), 3% of each period as setup uncertainty and 50 ps of hold
uncertainty.

5.2 Port budgets
----------------

Each budget below is the delay outside the block, counted from the mean clock arrival
at the block's registers (section 4.2). The block's SDC drives every input with an
sg13g2_buf_4 and loads every output with 20 fF, so the chip must drive each input at
least as strongly and load each output with no more. The budgets are given in the
following table.

=============  ================  ==========  ==========  =====================================
Ports          Clock             Input       Output      Inside the block
=============  ================  ==========  ==========  =====================================
``phy_*``      link_clk          3.0 ns                  4.19 ns to the input register
``vid_*``      pix_clk           4.2 ns      4.2 ns      3.88 ns from the clock pin
``apb_*``      pclk              9.0 ns      9.0 ns      10.4 ns on each side
``scan_in*``   chain's clock     30% of the               in func, at the chain's clock period
                                 period
``scan_out*``  chain's clock                 30% of the
                                             period
``scan_in*``   chain's clock     12.0 ns                 in shift (30% of 40 ns)
``scan_out*``  chain's clock                 12.0 ns     in shift
=============  ================  ==========  ==========  =====================================

The scaler core takes ``vid_data``, the syncs, ``vid_valid`` and ``vid_pixel_valid``
4.2 ns after the mean pix_clk arrival at the block's registers and must return
``vid_ready`` by 4.2 ns before the next edge at those registers. Its wires to the east
edge and its own clock insertion count against these 4.2 ns. The PHY must present
symbols within 3.0 ns of the mean link_clk arrival, so the link clock that the PHY and
the block see must be balanced to that mean. Every input's minimum delay is 0 ns, so
the chip must not change an input before the mean clock arrival at the block's
registers.

5.3 Crossings and resets
------------------------

Every path between two clocks inside the block is bounded by ``set_max_delay 7.4
-ignore_clock_latency`` with ``set_false_path -hold``, and each reset port by the same
bound from the port. No clock group is used. At the chip level the block needs nothing
of these: no port is timed to more than one clock, the resets are asynchronous inputs,
and ``scan_en`` and ``test_mode`` are held constant in each mode. The internal
crossings are given in the following table.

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
synchronized request. The crossings are listed in ``signoff/edp_unpacker.toml`` for
sign-off's crossing check.

5.4 Multicycle path
-------------------

One exception lies inside a clock. In ``func``, the paths from the lane-count register
(``lane[3].u_decode.lane_used``, which synthesis made of the lane count and which is
clocked through msa_capture's configuration clock gate) to the frame decision have two
link_clk periods for setup, with hold kept at the launch edge. The frame decision is
the enable of ``u_msa.u_format_gate``, the 15 format registers behind it,
``packing_state``, ``capture_new`` and ``line_event``. The register changes only at the
edge that ends a CTRL arrival with a new lane count, and that arrival forces a resync,
so the frame decision stays idle in the next cycle. ``make multicycle`` asserts this in
the cycle after every lane-count change of the testbench's runs, and ``make
multicycle-fault`` shows the check fail on a copy of msa_capture whose resync leaves
``packing_state`` set. The exception stands in the ``func`` SDC of every hand-off set
built from commit 65af7c1 on; z17's set, built before, times these paths in one cycle.
The chip needs nothing of it at its own level, since both ends are inside the block.

6. Power
========

The block has one supply pair, VDD and VSS at 1.2 V nominal, with the SRAM array
supply joined to VDD inside. Its pins are TopMetal1 straps that run north to south over
the whole height of the block. Their places were read on run r6 and are given in the
following table. They were not read again on r13, whose grid was built by the same
script on the same outline and macros, which the ECO stage keeps. In the abstract of
r13 the integration check found 21 TopMetal1 pin shapes for each of VDD and VSS.

========  ============  ========  ============================================
Net       Straps        Width     x of the west edge
========  ============  ========  ============================================
VSS       8             4.0 um    95.86 um and every 351.12 um after it, and
                                  one strap at the east end (2,470.98 um)
VDD       8             4.0 um    103.86 um and every 351.12 um after it, and
                                  one strap at the east end (2,461.86 um)
========  ============  ========  ============================================

The chip connects every strap from TopMetal2 with TopVia2. TopMetal2 over the block
belongs to the chip, which can run its straps and signals across it. Where the chip's
TopMetal2 lines are wider than 5 um and run side by side for over 50 um, they must
keep 5 um apart (the kit's TM2.bR), over the block as elsewhere.

The static drop limit of 3% of the supply applies to the block from its TopMetal1
pins to the cell rails. Sign-off measured 0.38% (4.54 mV) at worst on run z17 (run
w17), with ideal supplies at the pins and 68.18 mW on the workload at the typical
corner.
The chip's drop to the pins adds to the block's, so the chip must hold its own grid to
its share of the chip's limit.

7. Blockages and keep-outs
==========================

The abstract obstructs Metal1 to TopMetal1 over the whole block, because the routed
block leaves no useful gaps. The chip must not route over the block below TopMetal2.
The supply pins lie inside the TopMetal1 obstruction, so the chip's router must be
allowed to drop TopVia2 onto pin shapes inside an obstruction of their own layer.

The die includes a margin of 10.08 um on the west and east edges and 11.34 um on the
north and south edges between the core rows and the boundary. The block needs no
halo beyond its die. The chip reaches each signal pin from outside on the pin's own
layer, so it must leave room at the west, east, north and south pin groups of
section 3 for that access.

8. Resets
=========

Each domain has its own active-low reset (``link_rst_n``, ``pix_rst_n``, ``presetn``),
asserted asynchronously and released on the second rising edge of its clock after
the port rises. A reset must be held low for at least 320 ns (16 pclk periods), with
all three clocks running, so that the other domains see it. The resets may be released
in any order, and each may be applied alone at any time. While a domain is in reset,
no port behind it accepts a transfer. What a reset of one domain alone does is
summarized in the following table and specified in the edp_unpacker specification
(section 9.1) and the edp_unpacker interface (section 6.1).

==========  ============================================================================
Reset       Effect of this reset alone
==========  ============================================================================
link_rst_n  The PHY input is ignored and the link side loses its attributes. The pixel
            side sends the beats already in its output buffer, then holds vid_valid at 0
            until the next header pair. APB reads 0 from the link copies, and CTRL is
            sent again after the release.
pix_rst_n   vid_valid is 0 at once. The link side drops units without an error and,
            after the release, waits for a frame start after a new MSA capture. APB
            reads 0 from the pixel copies.
presetn     apb_pready is 0 and the registers take their reset values. The other
            domains keep running. After the release CTRL is sent with its reset value,
            which forces a resync if it changes the lane count or enable.
==========  ============================================================================

9. Scan
=======

The block has full scan with 18 chains, each within one clock domain, so no lockup
latch is needed. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. The chains of
run z17's final netlist are given in the following table, each chain's domain from
the arcs of its ports in the integration check and its length from the scan shift
test. Chains take their port pairs in west-to-east order of their first
flop, so the numbering changes with the placement.

===================================  ==========  =========  =================
Chains                               Domain      Chains     Flops a chain
===================================  ==========  =========  =================
0 to 7, 10, 11                       link_clk    10         445 or 446
12 to 17                             pix_clk     6          453
8, 9                                 pclk        2          231 and 230
===================================  ==========  =========  =================

That is 7,634 flops, at most 453 a chain against the limit of 500. The tester shifts
with ``scan_en`` and ``test_mode`` at 1 and every clock at 25 MHz (40 ns) from its own
port. ``test_mode`` forces every clock gate on and bypasses each reset synchronizer
with its reset port, so the resets must be held high during shift. The project's scan
shift test (``make scan-shift``) shifts 517 cycles through every chain of the final
netlist and passes on run z17. On a cut chain and on a held scan enable it fails, as
it must.

In ``func`` each ``scan_out`` port follows the last flop of its chain, so the chip
must not use these ports outside scan. The SRAM BIST pins are tied inactive inside the
block, so the macros cannot be tested through their BIST from the chip.

10. Grade script
================

``grade.tcl`` applies the automotive grade over the installed kit: the late cell delay
derate 1.09 (5% on-chip variation and 4% end-of-life aging), 0.95 early and 1.05 late
on nets, 0.95 early on cells, a 0.6 ns transition limit on data nets and 0.3 ns on
clock paths, and the double-width and double-spacing rule ``clock_trunk``. The rule is
created only in an OpenROAD session with a loaded database, so in OpenSTA or another
timer only the derates and limits apply.

The chip's own timing must source the script after its SDC. OpenROAD's
``write_timing_model`` leaves timing derates out: on run r6 the slow ``func`` view
written with the grade's derates and one written with every derate at 1.0 were equal
in all 1,611 tables, and the comparison was not repeated on r13. The model's arcs are
therefore derated only at the chip level, where they count as cell delay, so their
wire part takes the cell derate (1.09 late) in place of the net derate (1.05).

11. Timing model
================

Each Liberty view is written by OpenROAD's ``write_timing_model`` from the final layout
with the SPEF of its corner and the mode's SDC, in a session of its own. A session with
several corners gives the fast view the slow clock-to-output and hides hold misses at
the chip level. The model holds, for each port, the setup and hold checks of inputs
against their clock, the clock-to-output arcs of outputs, indexed by output load, and
the clock pins' insertion delay. It leaves out the following:

* the port drivers of the block's SDC, since the chip drives the ports with its own
  cells,
* every path inside the block, crossings included, which sign-off closes,
* the dependence of input checks and clock insertion on the input slew (single values),
* the mode's case values: a view holds only the arcs of its own mode,
* the timing derates, which the chip applies (section 10),
* power, noise and the transition and capacitance limits of the block's internal
  nets.

The integration check lists the ports and arcs of each view. On run z17 every view has
430 ports, with 602 arcs in ``func`` and 608 in ``shift``, as on run r6. In both modes
25 inputs have no arc: ``scan_en`` and ``test_mode``, which the SDC holds constant, and
the 23 APB inputs that the register map does not read (``apb_pprot[2:1]``,
``apb_pstrb[3:2]``, ``apb_pwdata[11:10]`` and ``apb_pwdata[31:15]``). The flops' scan
and data inputs are checked whatever the value of ``scan_en``, so ``scan_in`` keeps its
arcs in ``func`` and the functional inputs keep theirs in ``shift``. Each reset port has
a setup arc from its ``set_max_delay`` bound, to its own clock in ``func`` and to all
three clocks in ``shift``, where it bypasses the synchronizers. The model also lists
``VDD`` and ``VSS`` as input pins without arcs, which the final netlist does not have.
The one-instance top leaves them unconnected and links.

12. Trunk report
================

``clock_trunk_report.txt`` lists every segment of the link and pixel clock trunks,
from the entry pin to the tap buffers, with its layer, width and length, and ends with
its verdict. The grade requires every trunk segment on Metal4 or Metal5 at double
width. On run z17 the 23 trunk nets (11 of link_clk, 12 of pix_clk) hold 128
segments on Metal4 (62) and Metal5 (66) at 0.40 um, double width, pin access aside.
The report fails on 8 breaks on 3 trunk nets, which are given in the following table.
The ECO stage routes every net again, the trunks from their guides, and the sizing
round routes the trunks again from the same guides; these runs came out on Metal2 and
Metal3 at single width. The clock insertion, skew and slew of section 4.2 include
them.

==========================  =========  ================================
Net                         Layer      Break
==========================  =========  ================================
``link_clk_trunk_n6_net``   Metal3     segment of 13.92 um
``link_clk_trunk_n7_net``   Metal2     segment of 0.84 um
``link_clk_trunk_n7_net``   Metal3     patch
``link_clk_trunk_n9_net``   Metal3     segments of 8.16, 10.56 and 47.52 um
``link_clk_trunk_n9_net``   Metal2     segments of 2.10 and 23.94 um
==========================  =========  ================================

Run r13, before the ECO, had 153 segments on Metal4 and Metal5 and 7 short breaks
next to pins.
On run r6 the report failed with 474 segments on Metal2 and Metal3, because the
routing stages then gave clock nets Metal2 to Metal5.

13. Known limitations
=====================

The block is not signed off. Sign-off run x17 on run z17 ends in SIGNOFF OPEN with 27
checks passed, among them routing (0 violations), antenna (0 nets), DRC (0 markers of
the kit's deck, the extra rules not run and density not checked), LVS, clocks,
crossings, equivalence, gate-level simulation, power and IR drop. The following points
are open on z17. Each stands in
``signoff/pending``.

* Setup misses by 0.400 ns at the slow corner in ``func``, at 17 of 16,244 endpoints
  (-3.11 ns in all). The worst paths run from ``lane[3].u_decode.lane_used`` through
  41 cells to the header registers, whose clock arrives 0.31 ns before the launching
  register's. Setup is met at the typical (+2.460 ns) and fast corners and in
  ``shift``. Hold is met by +0.051 ns at the fast corner.
* 111 pins are over the 0.6 ns slew limit at the slow corner (0.780 ns at worst) in
  both modes, none at the typical and fast corners. No pin is over a capacitance
  limit.
* The trunk report fails on 8 breaks on 3 trunk nets (section 12).

The following points hold for the set whatever the run.

* The SDC files were written at the slow corner, so their reference pins are right at
  that corner and close at the others.
* The max and min SPEF files are scaled from one nominal extraction (section 2.2).
* The Liberty views carry no derate, so they are right only in a chip timing run that
  sources the grade script (section 10).
* The GDS carries no stamp of its layout and is tied to it by the manifest only.
* The supply pins lie inside the TopMetal1 obstruction of the abstract (section 7).
* No capture mode is constrained. Scan capture with ``scan_en`` at 0 and ``test_mode``
  at 1 is not timed, and the set holds no test protocol or scan DEF.
