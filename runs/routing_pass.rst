=======================================
Logic checks, scan ends and route setup
=======================================

This record covers the runs between the clock tree stage and detailed routing of
the RTL of commit 728159d.

Clock tree stage c14
====================

Run c14 is the clock stage of commit ace28f4 on p10's repaired database at 8
threads (1,222 s). Its figures equal those of c13 to the last digit: insertion and
skew 2.491 and 0.264 ns on link_clk and 2.013 and 0.265 ns on pix_clk at the slow
corner, hold at least +0.040 ns, 78,287 cells at 60.51% of the rows, and setup
-0.272 ns on five link_clk clock-gating checks (TNS -1.00 ns).

Logic checks on the clock tree database
=======================================

sign-off's logic checks (structure, crossings, equiv, rtl) were run on a copy of the
clock tree database through a scratch configuration whose [files] odb names it.

The first attempt on the database of the previous clock stage script stopped in
every check:

::

   error run: yosys exited with 1: .../layout/final.v:251657: ERROR: Cannot add cell
   `\clock_delay69358' because a signal with the same name was already created

Of the written netlist's cells, 1,123 shared their name with a net: trunk and tap
buffers, whose net took the buffer's name, and the delay and split buffers, to which
insert_buffer gave the same base name for cell and net. Their nets now end in _net
(commit ace28f4).

On c14 equiv passed (six items, compared with scan_en and test_mode at 0).
structure failed on 23 unread APB inputs, which the register map leaves unused, and
crossings listed 410 crossings without an entry. With the entries of commit bf75c10,
structure passes and crossings fails one item:

::

   fail reset/link_rst_n: link_rst_n to u_link_reset.stage[0]: stage 1 of 2
   (u_link_reset.stage[0]) must feed one flip-flop of its own clock and nothing else,
   and feeds scan_out[0], u_link_reset.stage[1], presetn to u_apb_reset.stage[0]: ...

Chains 0 and 8 ended on the first stage of the link_clk and pclk reset
synchronizers. That stage takes a tied-high D input, which the stitcher did not
count as a foreign source. The stitcher and the floorplan check now do. The
floorplan check had also passed every chain end, because the output buffer on the
way to the scan output counted as a functional load of the last flop. Corrected, it
fails on p10's placed database:

::

   Check scan_chains: FAIL scan_in[0] ends on the synchronizer stage
   u_link_reset.stage\[0\]$_DFF_PN0_; scan_in[8] ends on the synchronizer stage
   u_apb_reset.stage\[0\]$_DFF_PN0_

The stitch runs inside the placement stage, so the official build restarts from
placement (run p11).

Clock-gating checks
===================

The five misses of c14 are gating checks at the lanes' size gates. Their enable
leaves lane[3].u_decode.lane_used, clocked 2.33 ns into the tree behind the MSA
configuration gate, and reaches the gate through about 6.6 ns of logic, while the
gate's clock pin sees the edge at 1.60 ns. The gates' registers have at least 0.79
ns of setup slack on their outgoing paths and at least 0.48 ns of hold slack on
their incoming ones at the fast corner. On c14's database, three or four buf_2 ahead
of each failing gate's clock pin brought the five checks to +0.04 to +0.12 ns. The
clock stage now does this after setup repair (commit 488ff6a and later), with one
buffer per 0.08 ns of missing slack plus a 0.1 ns margin.

Global routing g6
=================

Run g6 is the global route of c14 at 8 threads. It ended at 2,304 overflow after 15
iterations (404 s), like g5. Antenna repair then found 258 violations, inserted 228
diodes and rerouted 18,932 nets for over ten minutes in a round; the run was stopped
in its second round. The global routing stage now leaves antennas to the routing
stage, which repairs them on the real wires.

Overflow at the channel mouths
==============================

The overflow of g5 lay in two bands over the first two line store macros (y 300 to
390 um and 475 to 600 um) and horizontally at the west mouth of the channel between
them (x 1,500 to 1,650 um). The nets crossing an overflowing cell over the macro had
every pin in the channel at y 428 to 444 um. The router had taken them down over the
macro, with vertical overflow, to reach Metal5 tracks outside the crowded mouth.

Two trials were routed with 15 iterations.

- gm4 put a Metal4 obstruction over every macro, as the plan assumes, on the previous
  clock stage's database: 2,321 overflow against 2,275, with the same bands. The
  overflow over the macros is therefore detour, not use of the macros' open Metal4.
- b1 and b2 placed p10's netlist without timing-driven mode at 3 threads, b2 with a
  placement blockage over the two line store channels whose pins face each other
  (density 30% asked). The placer treated it as a full blockage (no cell in the
  channels), and global routing without the clock nets ended at 2,242 (b1) and
  2,225 (b2) overflow. The blockage is not taken.

The overflow is 0.1% of the routing resources and lies at the channel mouths. The
official build goes on to detailed routing with it, which judges it.

Official build p11
==================

Run p11 rebuilt the flow from placement with commit 488ff6a at 8 threads. Placement
(1,647 s, slower beside the other runs) and repair gave p10's figures to the last
digit, and chains 0 and 8 now end on the second stage of their reset synchronizers.
The floorplan check passes all seven checks on p11's placed database.

The clock stage (1,077 s) put 18 skew buffers ahead of the five size gates, whose
slack after setup repair was -0.067 to -0.214 ns. Setup is then met at both corners
(link_clk +0.084 ns, pix_clk +0.225 ns) and hold is at least +0.040 ns. The delay
also reaches the gates' registers, which are the latest of link_clk: insertion and
skew at the slow corner rose from 2.491 and 0.264 ns to 2.853 and 0.626 ns, over the
2.7 and 0.6 ns limits. pix_clk and pclk are unchanged. The limits can only be met
together with the gating checks once the enable path is shorter, which is an RTL
change (the enable comes through about 6.6 ns of logic from the lane decode).

Global route and detours
========================

Global routing of p11 (628 s with the reports) ended at 2,294 overflow (Metal4 1,671,
Metal5 404, Metal3 198, Metal2 21). With global-route parasitics the slack is -1.297
ns on link_clk and -8.042 ns on pix_clk, and 801 pins break the 0.6 ns slew limit.
The worst nets have their pins within 250 um of each other at the west mouth of
the channel between the first two line store macros, but guides of 6 to 8 mm. Net
_23714_, for instance, has two pins at x 1,480 to 1,728 um and y 457 to 461 um and
241 guides. The router's extra iterations move overflow out of the mouth by long
detours, so timing after routing cannot close on this floorplan.

Detailed routing r1
===================

Run r1 routed c14's global route (the flow before the scan fix) at 6 threads as a
rehearsal. Pin access took about 7 minutes and the first iteration 42.6 minutes:

::

   [INFO DRT-0199]   Number of violations = 59726.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  10190      0    197      0    674      0    410
   Short                0     92  19459    135   5584      8   3073    146   4686
   Total wire length = 6603921 um.

The second iteration was at half way after 25 minutes, so ten iterations would
take about seven hours. r1 was stopped, and the routing stage now runs three
iterations (commit 3b4fdb6).

On a copy of p11's clock tree database, sign-off's structure (7 of 7 items) and
crossings (8 of 8 items) checks pass.

Detailed routing r2 and r3
==========================

Run r2 was the routing stage with ten iterations on p11's global route at 8
threads, beside r1. It was stopped in its first iteration when r1 showed the time
an iteration takes. Run r3 is the committed stage at 14 threads on p11's global route. Its
-droute_end_iter of 3 runs iterations 0 to 3, four in all, not three as the stage's
comment says. Pin access took about 7 minutes. The iterations took 24, 26, 25 and
34 minutes (6,578 s for detailed routing, 6,813 s for the stage), and the
violations fell from 59,319 to 34,898, 32,680 and 10,936:

::

   [INFO DRT-0199]   Number of violations = 10936.
   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      1      0      0     32      0
   Metal Spacing     1672      0     73    278      0     80
   Recheck              6      0      0      0      0      0
   Short             3320      1    846   1409      0   3218
   Total wire length = 6547347 um.
   [INFO ANT-0002] Found 236 net violations.
   [INFO ANT-0001] Found 257 pin violations.

The routing stage's timing summary showed no failing setup endpoint, hold at
least +0.040 ns and five pins at the slew limit, but these figures are wrong. The
stage calls extract_parasitics after estimate_parasitics -placement and reports
without reading the extracted parasitics back (write_spef and read_spef), so its
timing used the placement estimate. sign-off's extraction of the same layout shows
the global route's detours in the wires: setup -8.643 ns at the slow corner (1,070
endpoints, u_fifo_read.drain_select to beat_data[56]), 3,807 pins over the slew
limit (6.96 ns at worst) and 60 over the capacitance limit (see the sign-off
record). The report is mended in the ECO stage and will be in the routing stage
with its next run, since a change of the stage script makes it route again.

All 78,924 signal nets have wires. The final database holds 78,323 logic cells,
89,734 fillers and no antenna diodes, at 60.53% logic utilization of the rows.
