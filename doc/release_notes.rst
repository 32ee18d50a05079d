==========================
edp_unpacker release notes
==========================

1. Drop
=======

The current hand-off set of edp_unpacker is an engineering drop of run z17, the routed
layout of the frozen RTL after the ECO stage's repair and the sizing and antenna round
on its routed wires. It is not signed off and must
not be taken into a chip tape-out. It is given so that chip integration can place the
block, route over it on TopMetal2, connect its supply straps and read its timing
views, which will not change in form before the signed-off release.

The drop is identified in the following table.

====================  ==========================================================
Item                  Value
====================  ==========================================================
RTL                   commit b2bfbf7 (RTL freeze, README)
Layout                run z17: sizing and antenna round of commit 9183dce on run
                      e17 (ECO stage of commits b874171 and 713f090 on run r13,
                      flow of commit 7e5089a, b13's global route), routed
                      without a router violation
Layout checksum       sha256 5dcbad2add08f4d1a6c38abf38b1d65878794e61b036a8945a23f504b288d808
Hand-off set          ``make handoff RUN=z17``, 17 files and the manifest, built at
                      commit af67b10
Sign-off run          x17, verdict SIGNOFF OPEN (section 3)
====================  ==========================================================

2. Contents
===========

The set holds the GDS, the abstract, the final netlist, SPEF for the max, nominal and
min RC corners, Liberty for the slow, typical and fast corners in the modes func and
shift, the SDC of both modes, the grade script, the clock trunk report, the notes and
the manifest. Section 2 of the edp_unpacker integration notes describes each file, and
the manifest gives the checksum of each. Each Liberty view was written in an OpenROAD
session of its own with only its corner loaded, so that the fast view carries the fast
corner's clock-to-output delays. The integration check passes on the set (430 ports in
every view, 602 arcs in func and 608 in shift), and ``make test-handoff`` refuses each
of its five bad copies.

3. Sign-off status
==================

The whole sign-off run x17 on z17 passed 27 checks, routing, antenna, DRC, LVS,
clocks, crossings, equivalence, gate-level simulation, power and IR drop among them.
The checks that did not pass, and what they found, are given in the following table.
Each stands in ``signoff/pending``, so the verdict is SIGNOFF OPEN. The run before it
(w17) had failed the antenna check only on that check's pending row, written for
e17's 41 nets, which was removed before x17.

==========  ======  ==============================================================
Check       Status  Finding
==========  ======  ==============================================================
slack       open    setup -0.400 ns at the slow corner in func, 17 of 16,244
                    endpoints, from ``lane[3].u_decode.lane_used`` to the header
                    registers; hold met by +0.051 ns at the fast corner
electrical  open    111 pins over the 0.6 ns slew limit at the slow corner, none at
                    the typical and fast corners; no capacitance violation
==========  ======  ==============================================================

The kit's extra DRC rules were not run, since the block has over 10,000 cells, and
density was not checked. The project's own checks add the trunk report, which fails
on 8 breaks on 3 trunk nets, and the data slew target (0.783 ns). The clock insertion,
skew and slew targets are met.

4. Changes to come
==================

The closing round (``make eco-close``, record ``closure_sixth``) gives run c20, whose
whole sign-off run s20 says SIGNOFF OPEN with setup -0.060 ns at one endpoint in
place of -0.400 ns at 17, hold +0.067 ns and the same 111 slew pins. It gives 24
capture pins clock buffers and moves 7 launch registers up their clock branches, and
its func SDC carries the multicycle path from the lane-count register to the frame
decision (edp_unpacker integration notes, section 5.4). On c20 the link_clk skew is
0.674 ns at the slow corner against the 0.6 ns target, and the trunk report has 37
breaks. A hand-off set of c20 changes the netlist, the SPEF, the timing views and the
func SDC, but not the outline, the pins, the supply straps or the abstract's
obstructions. A signed-off release will come with its own sign-off run, recorded in
``runs/``, and these notes will then name it.

5. Known limitations
====================

The functional limitations of the RTL are listed in section 17 of the edp_unpacker
specification. They are unchanged in this drop.

6. Rebuild
==========

Every file of z17's set is rebuilt from the repository with ``make handoff RUN=z17``
after the flow stages up to the final database (``make gds views ECO=2``, with the
sizing round's database as the final one; the default is now ``ECO=3``, the closing
round of run c20), at commit af67b10, since later commits add the func path exception
to the views. The stages rerun when the
content of their inputs changes. From an empty build folder they take about seven and
a quarter hours at 12 to 14 threads, most of it in the detailed routes (112 minutes for
r13's, about 2 h 45 min in the ECO stage and 46 minutes for the sizing round),
placement (25 minutes) and the clock trees (14 minutes).
