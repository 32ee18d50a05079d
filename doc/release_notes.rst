==========================
edp_unpacker release notes
==========================

1. Drop
=======

The current hand-off set of edp_unpacker is an engineering drop of run e17, the routed
layout of the frozen RTL after the ECO stage's repair. It is not signed off and must
not be taken into a chip tape-out. It is given so that chip integration can place the
block, route over it on TopMetal2, connect its supply straps and read its timing
views, which will not change in form before the signed-off release.

The drop is identified in the following table.

====================  ==========================================================
Item                  Value
====================  ==========================================================
RTL                   commit b2bfbf7 (RTL freeze, README)
Layout                run e17: ECO stage of commits b874171 and 713f090 on run
                      r13 (flow of commit 7e5089a, b13's global route), routed
                      without a router violation
Layout checksum       sha256 66328cde5a884b86e2a61c83017fd6eb4bbbe45aa7062a4eaa39e302efd85517
Hand-off set          ``make handoff RUN=e17``, 17 files and the manifest, built at
                      commit e791fa3
Sign-off run          s17, verdict SIGNOFF OPEN (section 3)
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

The whole sign-off run s17 on e17 passed 26 checks, routing, DRC, LVS, clocks,
crossings, equivalence, gate-level simulation, power and IR drop among them. The
checks that did not pass, and what they found, are given in the following table. Each
stands in ``signoff/pending``, so the verdict is SIGNOFF OPEN.

==========  ======  ==============================================================
Check       Status  Finding
==========  ======  ==============================================================
slack       open    setup -0.664 ns at the slow corner in func, 135 of 16,244
                    endpoints, on the packer's tail pointer to entry paths; hold
                    met by +0.025 ns at the fast corner
electrical  open    928 pins over the 0.6 ns slew limit at the slow corner, 7 at
                    the typical and 4 at the fast corner; no capacitance violation
antenna     open    41 nets over the antenna ratio after detailed routing
==========  ======  ==============================================================

The kit's extra DRC rules were not run, since the block has over 10,000 cells, and
density was not checked. The project's own checks add the trunk report, which fails
on 8 breaks on 3 trunk nets, and the data slew target. The clock insertion, skew and
slew targets are met.

4. Changes to come
==================

The sizing and antenna round on the routed wires (``make eco-size``) repairs setup,
slew and antennas further without a new route of the whole block. Its result will
change the sizes of some cells, the netlist, the SPEF and the timing views, but not
the outline, the pins, the supply straps or the abstract's obstructions. A signed-off
release will come with its own sign-off run, recorded in ``runs/``, and these notes
will then name it.

5. Known limitations
====================

The functional limitations of the RTL are listed in section 17 of the edp_unpacker
specification. They are unchanged in this drop.

6. Rebuild
==========

Every file of the set is rebuilt from the repository with ``make handoff RUN=e17``
after the flow stages up to the final database (``make gds views``, with the ECO
stage's database as the final one, the default). The stages rerun when the content of
their inputs changes. From an empty build folder they take about six and a half hours
at 12 threads, most of it in the two detailed routes (112 minutes for r13's and about
2 h 45 min in the ECO stage), placement (25 minutes) and the clock trees (14
minutes).
