==========================
edp_unpacker release notes
==========================

1. Drop
=======

The current hand-off set of edp_unpacker is an engineering drop of run r13, the first
routed layout of the frozen RTL. It is not signed off and must not be taken into a
chip tape-out. It is given so that chip integration can place the block, route over it
on TopMetal2, connect its supply straps and read its timing views, which will not
change in form before the signed-off release.

The drop is identified in the following table.

====================  ==========================================================
Item                  Value
====================  ==========================================================
RTL                   commit b2bfbf7 (RTL freeze, README)
Layout                run r13: flow of commit 7e5089a, b13's global route, routed
                      without a router violation
Layout checksum       sha256 bbe8247d3ed402f8c13572c8cc95830b8e82dc389ad23ffff066459c580dacbe
Hand-off set          ``make handoff RUN=r13``, 17 files and the manifest, built at
                      commit 72dd4e4
Sign-off run          s13, verdict FAIL (section 3)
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

The whole sign-off run s13 on r13 passed 22 checks. The checks that did not pass, and
what they found, are given in the following table.

==========  ======  ==============================================================
Check       Status  Finding
==========  ======  ==============================================================
slack       open    setup -1.278 ns at the slow corner in func, 387 of 16,244
                    endpoints, on FIFO write data and beat register paths; hold
                    met by +0.0005 ns at the fast corner
electrical  open    2,036 pins over the 0.6 ns slew limit at the slow corner, 22
                    at the typical corner; no capacitance violation
antenna     fail    57 nets over the antenna ratio after detailed routing
==========  ======  ==============================================================

Routing, DRC, LVS and clocks failed in s13 only on pending rows of the earlier layout
r6 that no longer matched anything, and those rows are removed. The kit's extra DRC
rules were not run, since the block has over 10,000 cells, and density was not
checked. The project's own checks add one clock pin at 0.301 ns against the 0.3 ns
clock slew target and 7 trunk runs on Metal2 and Metal3 next to pins.

4. Changes to come
==================

The ECO stage repairs setup, slew and antennas on the routed database and routes the
block again. Its result will change the netlist, the SPEF and the timing views, but
not the outline, the pins, the supply straps or the abstract's obstructions. Cell
positions of the repaired cells and their wires will change. A signed-off release
will come with its own sign-off run, recorded in ``runs/``, and these notes will then
name it.

5. Known limitations
====================

The functional limitations of the RTL are listed in section 17 of the edp_unpacker
specification. They are unchanged in this drop.

6. Rebuild
==========

Every file of the set is rebuilt from the repository with ``make handoff RUN=r13``
after the flow stages up to the final database (``make gds views``). The stages rerun
when the content of their inputs changes. The stage times of b13 and r13 add up to
about three and a half hours from an empty build folder, most of it in detailed
routing (112 minutes at 12 threads), placement (25 minutes) and the clock trees (14
minutes).
