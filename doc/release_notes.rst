==========================
edp_unpacker release notes
==========================

1. Drop
=======

The current hand-off set of edp_unpacker is an engineering drop of run c20, the
routed layout of the frozen RTL after the ECO stage's repair, the sizing and antenna
round and the closing round on its routed wires. It is not signed off and must not be
taken into a chip tape-out. It is given so that chip integration can place the block,
route over it on TopMetal2, connect its supply straps and read its timing views, which
will not change in form before the signed-off release.

The drop's RTL, commit b2bfbf7, has nine defects of the pixel path, frame control and
front end that the RTL of commit 6414e3c repairs. Three of them lose picture data in
legal traffic: 4:2:0 lower lines below about 170 Mpix/s leave their first beat empty,
every frame after a vid_ready stall over two frame starts loses lines, and the first
frame after a reset whose frame number matches the one kept loses its first line. The
ports, modes and constraints are unchanged. The repaired RTL is routed without a router
violation (run z22, the sizing and hold round on the route fix stage's database u22), and
its sign-off run w22 says SIGNOFF OPEN with setup (-1.084 ns at 33 endpoints) and slew
(289 pins) open; no drop of it exists yet.

The drop is identified in the following table.

====================  ==========================================================
Item                  Value
====================  ==========================================================
RTL                   commit b2bfbf7 (RTL freeze, README)
Layout                run c20: closing round of commit 8e6e698 on run z17 (sizing
                      and antenna round of commit 9183dce on run e17, the ECO
                      stage's repair of run r13), routed without a router
                      violation
Layout checksum       sha256 87589f40019b40be30306395a60de05096425f1093d73cee8c3dacb48c20fc71
Hand-off set          ``make handoff RUN=c20``, 17 files and the manifest, built at
                      commit 0651249
Sign-off run          s20, verdict SIGNOFF OPEN (section 3)
Previous drop         run z17, ``make handoff RUN=z17`` at commit af67b10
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

The whole sign-off run s20 on c20 passed 27 checks, routing, antenna, DRC, LVS,
clocks, crossings, equivalence, gate-level simulation, power and IR drop among them.
The checks that did not pass, and what they found, are given in the following table.
Each stands in ``signoff/pending``, so the verdict is SIGNOFF OPEN.

==========  ======  ==============================================================
Check       Status  Finding
==========  ======  ==============================================================
slack       open    setup -0.060 ns at the slow corner in func, 1 of 16,244
                    endpoints, u_packer.word_head[8] to
                    fifo_bank[1].u_sram.a_data[10]; hold met by +0.067 ns at the
                    fast corner
electrical  open    111 pins over the 0.6 ns slew limit at the slow corner, none at
                    the typical and fast corners; no capacitance violation
==========  ======  ==============================================================

The kit's extra DRC rules were not run, since the block has over 10,000 cells, and
density was not checked. The project's own checks add three misses: link_clk skew is
0.674 ns at the slow corner against the 0.6 ns target (z17: 0.566 ns), the trunk report
fails on 37 breaks on 8 trunk nets (z17: 8 on 3), and the data slew target fails
(0.783 ns). Clock slew and the scan shift pass.

4. Changes to come
==================

Against z17's set, c20's carries a new netlist, SPEF and timing views, and its func
SDC holds the multicycle path from the lane-count register to the frame decision
(edp_unpacker integration notes, section 5.4); the outline, the pins, the supply
straps and the abstract's obstructions are unchanged. A later round must bring the
skew back under 0.6 ns and the trunks onto Metal4 and Metal5 without losing c20's
setup (record ``closure_sixth``). A signed-off release will come with its own sign-off
run, recorded in ``runs/``, and these notes will then name it.

5. Known limitations
====================

The functional limitations of the RTL are listed in section 17 of the edp_unpacker
specification. They are unchanged in this drop.

6. Rebuild
==========

Every file of c20's set is rebuilt from the repository with ``make handoff RUN=c20``
after the flow stages up to the final database (``make gds views``, with the closing
round's database as the final one, the default ``ECO=3``). The stages rerun when the
content of their inputs changes. From an empty build folder they take about eight
hours at 10 to 14 threads, most of it in the detailed routes (112 minutes for r13's,
about 2 h 45 min in the ECO stage, 46 minutes for the sizing round and 33 minutes for
the closing round), placement (25 minutes) and the clock trees (14 minutes). z17's
set is rebuilt with ``make gds views handoff ECO=2 RUN=z17`` at commit af67b10, since
later commits add the func path exception to the views.
