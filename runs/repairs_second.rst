================================================
Second repairs: pacing and MSA decode, layout b24
================================================

Two defects of the repaired RTL of 6414e3c were reported with their inputs, both in
legal traffic. For each the testbench gained a run from the specification and the
reported input, and each run was first seen to fail on the RTL of 6414e3c
(``make repairs-before``, second set):

::

   repair set second on the RTL of 6414e3c
   ok   symbol_rounding: fail in 1 s (ERROR 51846.9 ns: frame 3 line 0 beat 12: seen data=000000000000000000000000000000000000
        valid=0000 lower=0 expected data=0808402009406c01005c0c40b80380bc0a80 valid=1111 lower=0)
   ok   msa_behind_discard: fail in 0 s (ERROR 11782.7 ns: 1 lane, SE of the cut packet at symbol 0, SS SS at 1 and 2:
        complete MSA packet not captured (register 01c reads 00020018, expected 00020020), frame 2 not packed)
   REPAIRS PASS: all 2 runs fail

Causes and repairs
==================

* Symbol rounding (``timing_generator``). An active beat was due when one beat of
  credit had accrued, so beat b was due at the average arrival of its last pixel's last
  bit. A unit that ends inside a symbol is complete only with that symbol, which the
  source's rule (specification, section 3.4) lets come when the average reaches the
  symbol's end, up to (8 - gcd(P, 8)) * L / P pixel periods later: 1.33 for 18-bit units
  on 4 lanes, 74 ns at 18 Mpix/s against a fixed margin of 35 ns. An active beat of a
  frame line is now due when the tokens exceed two, one token (2 pixel periods) later,
  and the token cap of the active part is 9. Blanking beats keep their threshold, so
  the front porch takes the token back and the line keeps its length in beats. The line
  still opens 22 cycles after the synchronized event; at 480 Mpix/s the first beat is
  at the port 25 cycles after it (24 before). A first version (b667c93) delayed every
  beat, which cost the back porch a beat in steady traffic and failed ``make bench``
  (lanes, latency and backpressure runs). Section 7.6 now derives the margin for every
  unit width, lane count and rate.
* MSA packet behind a close (``lane_symbol_decode``, ``msa_capture``). An SS SS behind
  an MSA packet's close in the same link cycle started an ignored packet. Every SS SS
  now opens a packet. The decoder passes on the packet that closes ahead of any open and
  the packet still open at the cycle's end. In a cycle with both, the new packet's only
  possible byte (SE SS SS byte) is carried apart (``msa_carry``) and written into the
  assembly buffer one edge after the capture, once the closed packet has been copied.

Both runs pass on the repaired RTL (commit 21c5c78), with the first set and the other
checks:

=================================  =======================================================
Check                              Result on the repaired RTL
=================================  =======================================================
``make repairs``                   11 of 11 runs pass
``make repairs-before``            9 of 9 fail on 4b1c2d7, 2 of 2 fail on 6414e3c
``make bench``                     17 of 17 items, the 12 runs of the specification
``make recovery``                  slow frame and header_drop pass
``make latency``                   pass, 12 cycles at worst
``make multicycle``                pass, 0 violations
``make multicycle-fault``          fails as it must on the faulty copy
=================================  =======================================================

Three bounds of the testbench follow the new specification: the line start limit of
the late-frame check (48 + 1.5 beat periods outside 4:2:0), the steady back porch (3
beats below to 2 above nominal, since at exactly 480 Mpix/s the output has no spare
cycle to make up the extra token) and the frame open after vertical blanking (one beat
more on the short side, which header_drop needs at 480 Mpix/s).

Flow change: repair at global route
===================================

The layouts of 6414e3c lost most of their closure after detailed routing: 244 slew pins
at b22's global route became 2,633 after the route fix stage, and the sizing round
that repaired them rerouted 4,107 nets in 7,996 s. The global routing stage now repairs
slew (20% margin), setup (0.2 ns margin) and hold on global-route parasitics, then
legalizes and routes the moved cells' nets again incrementally. The incremental route
needs ``-allow_congestion``: without it, on the old RTL's clock tree, it worked on the
first route's overflow for 14 minutes and stopped with GRT-0232.

::

   b23a (RTL b667c93, stopped at detailed routing when the RTL changed)
   global route, before repair: setup -0.619 ns, 445 failing endpoints, 154 slew pins
   global route, after slew repair: setup -0.606 ns, 403 failing endpoints, 0 slew pins
   global route, after setup repair: setup -0.362 ns, 14 failing endpoints, 0 slew pins
   incremental global route: 13 s, overflow 0
   b24 (RTL 1731609 with 043cdd7)
   global route overflow: 0
   global route, after slew repair: setup -0.659 ns, 529 failing endpoints, 1 slew pins
   global route, after setup repair: setup -0.179 ns, 142 failing endpoints, 1 slew pins
   incremental global route: 9 s, overflow 0

The stage's own figure takes the first path group's worst path, so b24's line "after
setup repair" shows link_clk. Its report gives pix_clk -1.039 ns at 142 endpoints of
the line store's queue registers after the repair, on the bank write enable of
``u_line_store``: the repair placed the inverter that drives bank 0's write at
y = 1228 um beside bank 3, and its output runs back down to y = 472 um, with slews up
to 0.45 ns at its far pins.

Detailed route r24
==================

The routing stage on b24's global route ended without a router violation after 9
iterations, in 3,625 s at 12 threads (r22: 22 violations left at its bound of 10):

::

   [router: 47256, 25325, 23757, 1890, 216, 54, 2, 2, 0]
   Detailed route, slow corner, extracted parasitics, grade derates
   link_clk       -0.663       -8.742        65      9545
   pix_clk        -0.465       -7.237        79      6036

The worst paths run into the FIFO banks' write data (fifo_bank[0] -0.663 ns) and the
line store's queue registers (-0.270 ns at 61 endpoints). 318 pins are over the slew
limit at the slow corner (1.27 ns at worst, bypass_1228/A), against 3,166 by
the route fix stage's own count on u22, and 56 nets are over the antenna ratio, which
the route fix stage repairs.

Route fix u24 and sign-off s24
==============================

The route fix stage (1,774 s at 12 threads) found no marker and repaired the antenna
nets in three rounds, 56 to 2 to 1 to 1, each round routing the 23 trunk nets again.
Its own extraction, scaled 1.12 and 0.88 with the path exceptions, reads setup
-1.171 ns (link_clk, 193 endpoints) and -0.938 ns (pix_clk, 388), hold -0.323 ns at
the slow corner and -0.024 ns at the fast corner. The sizing round and the closing round
were not run on u24 in this session, so its final database is the route fix stage's
(``ECO=0``). The whole sign-off run s24 on it says SIGNOFF FAIL:

::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: bypass_1024_net on Metal2 at bypass_1023/A (ratio 272.18, at most 200.00)
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 790 pins over; worst bypass_1228/A 1.414 ns (at most 0.6)
   OPEN  slack        34 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.0723 ns, u_fifo_write.word_side[14] to fifo_bank[0].u_sram.a_data[6];
                392 of 16393 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.30365 ns, fifo_bank[2].u_sram.a_data[25] to
                fifo_bank[2].u_sram.u_macro/A_DIN[25]; 16 of 15980 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.009109 ns; 2 endpoints miss
   SIGNOFF FAIL edp_unpacker (not signed off): 26 passed; failed: antenna; open: slack, electrical

Routing, DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants,
crossings, clocks, power (70.78 mW) and IR drop pass. The own clock checks on u24's
views fail: link_clk insertion is 3.234 ns and skew 1.243 ns at the slow corner, both
at fifo_bank[2]'s A_CLK, which is also the clock of the hold misses, the link_clk slew
reaches 0.684 ns at clock_delay65299/A, and the trunk report has 13 breaks. The late
macro clock follows the trunks' four routes in the route fix stage and has not been
traced further.

Against z22 (RTL 6414e3c), u24 has about the same setup (-1.072 against -1.084 ns) at
more endpoints, more slew pins (790 against 289, the sizing round not run) and worse
clock figures, so the issue's bound (no figure worse than z22's or the old RTL's c20)
is not met.

=========================  ==============  ==============  ==============
Figure                     c20 (old RTL)   z22 (6414e3c)   u24 (f7c297d)
=========================  ==============  ==============  ==============
Setup, slow corner         -0.060 ns, 1    -1.084 ns, 33   -1.072 ns, 392
Hold                       +0.067 ns       +0.065 ns       -0.304 ns
Slew pins, slow corner     111             289             790
link_clk skew              0.674 ns        0.653 ns        1.243 ns
Trunk breaks               37              10              13
Antenna nets               0               0               1
=========================  ==============  ==============  ==============

Not run: the sizing round, the closing round and the ECO stage on u24, the hand-off
set of u24, ``make signoff`` from a clean clone, and CI on the landing commit.

Rebuild and closing round c25
=============================

The machine was replaced, so b24, r24 and u24 were built again from the committed
files (commit 49bd209, 8 threads to global route, 12 for the routing and route fix
stages). Every stage reproduced its earlier figures: the global route's
-0.161 / -1.039 ns with no overflow, the router's counts of r24 down to 0 in 9
iterations (3,028 s), and the route fix stage's three antenna rounds (56 to 1 net) and
its extraction (-1.171 ns slow setup, -0.323 ns slow hold, -0.024 ns fast hold), in
1,580 s.

What the route fix database shows
---------------------------------

Read on r24's extraction, the two open items have plain causes:

* The late clock of fifo_bank[2]'s write port (3.234 ns at sign-off, hold -0.304 ns at
  its write data) is one weak delay cell. The tree stage's latency balancing strings
  sg13g2_buf_2 cells from a branch towards a far sink, and the first of this chain,
  clock_delay65298, drives 0.187 pF of wire to the rest of the chain beside the macro
  (0.102 pF in the global-route estimate): 0.60 ns of slew and 0.60 ns of delay in
  that one stage, where the other A_CLK pins come about 0.6 ns earlier.
* The worst setup path (u_fifo_write.word_side[14] to fifo_bank[0].u_sram.a_data[6],
  -0.663 ns on r24's unscaled extraction, -1.072 ns at sign-off) crosses the FIFO
  stack twice through four bypass buffers and ends on a repeater, wire52655
  (sg13g2_buf_2), that drives 0.327 pF with 1.04 ns of slew and 0.90 ns of delay,
  followed by another buf_2 of 0.74 ns. Most of the 790 slew pins of s24 are such
  drivers, bypass, fanout and wire buffers on long channel runs.

Closing round (commit e0a2d80)
------------------------------

The closing round (``make eco-close ECO=6``, on the route fix stage's database) gained
two steps. A clock buffer below the trunks whose loads see more than 0.25 ns of slew
goes up one size at a time to sg13g2_buf_8, before the useful-skew range is read; and,
after the useful skew, the driver of each net with a pin over 90% of the slew limit
goes up one size, in three rounds, as in the sizing round (trunk and clock nets, macro
outputs and fixed cells left). The round's own figures on the route fix extraction
(scaled 1.12 and 0.88, path exceptions) before its route:

::

   ECO close, before: setup -1.171 ns (slow), hold -0.024 ns (fast), -0.323 ns (slow);
     607 failing endpoints, 912 slew and capacitance violations
   after the clock driver sizing (2 drivers: clock_delay65298 to buf_8):
     setup -1.171, hold -0.024 (fast), +0.048 (slow); 587 endpoints
   useful skew, passes 1 to 3 (577, 206 and 46 changes; 1,279 clock buffers at 816
     sinks, 13 registers moved up): setup -1.077 ns, 277 endpoints
   after the slew sizing (380 drivers; 139 nets left without a larger driver):
     setup -0.710 ns, 239 endpoints, 115 slew and capacitance violations
   after the setup sizing: setup -0.537 ns, 82 endpoints
   after the hold repair (64 hold buffers): setup -0.537 ns, hold +0.050 (fast),
     +0.110 (slow); 78 failing endpoints, 115 slew and capacitance violations
   2,041 new or resized cells, wires removed from 1,793 of 3,136 nets

The same round without the slew sizing (``ECO_CLOSE_SLEW=0``, run k25, 5 threads in a
second work tree) reached the same -0.537 ns with 826 slew and capacitance violations
left and 967 nets to route.

The useful skew did little here: its three passes took about 40 minutes, moved the worst
setup by 0.094 ns and put 1,279 buf_2 cells on clock pins, most of the round's new
cells and most of its route. The slew and setup sizing gained 0.54 ns. The next round
should size first and give the skew pass only what sizing leaves.

Neither route converged in the session. c25's detailed route (10 threads) counted
53,588, 30,697, 27,150, 18,202, 14,802, 12,928 and 11,294 violations in its first seven
iterations, about four hours, and k25's (5 threads) 33,175 down to 4,447 in nine; both
were stopped at the session's end, so neither has a database, a GDS or a sign-off run,
and u24 with its sign-off run s24 stays the layout of record of the RTL of f7c297d.
