==========================
edp_unpacker release notes
==========================

1. Drop
=======

The current hand-off set of edp_unpacker is an engineering drop of run z22, the routed
layout of the repaired RTL after the route fix stage and the sizing and hold round on its
routed wires. It is not signed off and must not be taken into a chip tape-out. It is
given so that chip integration can place the block, route over it on TopMetal2, connect
its supply straps and read its timing views, which will not change in form before the
signed-off release.

Its RTL, commit 6414e3c, repairs nine defects of the pixel path, frame control and front
end that the previous drop's RTL (commit b2bfbf7, run c20) has. Three of them lose
picture data in legal traffic: 4:2:0 lower lines below about 170 Mpix/s leave their first
beat empty, every frame after a vid_ready stall over two frame starts loses lines, and
the first frame after a reset whose frame number matches the one kept loses its first
line. The ports, modes, constraints, outline and pins are unchanged.

The drop is identified in the following table.

====================  ==========================================================
Item                  Value
====================  ==========================================================
RTL                   commit 6414e3c (RTL freeze, README)
Layout                run z22: sizing and hold round (make eco-size, ECO=4, flow
                      of commit 94aec1a) on run u22 (route fix stage of commit
                      5c7aabc on the detailed route r22 of run b22), routed
                      without a router violation
Layout checksum       sha256 cb1e882bd2accbc111cf60a4650434c02979c31cb8691c717dfaef210ba84b57
Hand-off set          ``make handoff RUN=z22``, 17 files and the manifest, built at
                      commit 4bac24c
Sign-off run          w22, verdict SIGNOFF OPEN (section 3)
Previous drop         run c20 (RTL b2bfbf7), ``make handoff RUN=c20`` at commit
                      0651249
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

The whole sign-off run w22 on z22 passed 27 checks, routing, antenna, DRC, LVS, clocks,
crossings, equivalence, gate-level simulation, power (68.67 mW) and IR drop (0.48%)
among them, and hold is met (+0.065 ns at worst). The checks that did not pass, and what
they found, are given in the following table. Each stands in ``signoff/pending``, so the
verdict is SIGNOFF OPEN.

==========  ======  ==============================================================
Check       Status  Finding
==========  ======  ==============================================================
slack       open    setup -1.084 ns at the slow corner in func, 33 of 16,316
                    endpoints, u_packer.word_head[5] to
                    fifo_bank[0].u_sram.a_data[30]; pix_clk -0.034 ns
electrical  open    289 pins over the 0.6 ns slew limit at the slow corner, 23 at
                    the typical and 3 at the fast corner; no capacitance violation
==========  ======  ==============================================================

The kit's extra DRC rules were not run, since the block has over 10,000 cells, and
density was not checked. The project's own checks add three misses: link_clk skew is
0.653 ns at the slow corner against the 0.6 ns target, the trunk report fails on 10
breaks on 4 trunk nets, and the data slew target fails (1.933 ns). Clock slew and the
scan shift pass. The integration check passes on the set (430 ports in every view, 602
arcs in func and 608 in shift).

4. Changes to come
==================

Against c20's set, z22's carries the repaired RTL's netlist, SPEF and timing views; the
outline, the pins, the supply straps and the abstract's obstructions are unchanged, and
the func SDC holds the same multicycle path. Setup is 1.024 ns further from closure than
c20's: the closing round that took c20 from -0.400 to -0.060 ns has not run on z22. A
later round must close setup, the slew pins, the link_clk skew and the trunks (record
``repairs``). A signed-off release will come with its own sign-off run, recorded in
``runs/``, and these notes will then name it.

5. Known limitations
====================

The functional limitations of the RTL are listed in section 17 of the edp_unpacker
specification. They are unchanged in this drop.

6. Rebuild
==========

Every file of z22's set is rebuilt from the repository at commit 4bac24c with ``make
handoff RUN=z22`` after the flow stages up to the final database (``make gds views``,
with the sizing round's database as the final one, ``ECO=4``, the default at that
commit; later commits carry the RTL of f7c297d or c955c17 and default to other chains). The stages rerun when the
content of their inputs changes. From an empty build folder they take about five hours
at 12 to 14 threads: placement (14 minutes), the clock trees (11 minutes), the main
detailed route (46 minutes for r22's), the route fix stage (30 minutes for u22) and the
sizing round (2 h 13 min for z22, most of it in its route). c20's set is rebuilt at
commit 0651249 with ``make handoff RUN=c20``.
