==============================================
Realignment after an overflow and a slow frame
==============================================

The header_drop run of the testbench (commit 4c8b954) holds vid_ready low from line 6 of
an RGB 8 frame to line 6 of the RGB 10 frame behind it, both at 480 Mpix/s with 64 and
96 words a line, so that the FIFO fills within the RGB 8 frame and the RGB 10 frame's
header pair meets the full FIFO. A second stall spans five frames of 128-pixel lines.
On RTL 427e3ca the run failed at once after the first stall:

::

   ERROR 54172.1 ns: RGB 8 to RGB 10: beat 3 after the stall, before the next frame start (de=1 data=cb04c0c60520ef0db0f30be07705d05703c0 valid=1111 lower=0)
   ERROR 98571.5 ns: frame after the realigned one: frame 4 (RGB/10) not shown within 40 us (checker mode 2, last frame 1)
   ERROR 101033.2 ns: RGB 8 to RGB 10: fifo underflow counter is 207, expected 0
   BENCH FAIL (8 errors)

After the stall the output went on with pixel beats, and no frame after it was
recognised again in the rest of the run. The writer had dropped the RGB 10 frame's
header pair at the full FIFO and then written that frame's units as soon as words were
read, so the pixel side unpacked them with the RGB 8 frame's headers. The lines of the
cut frame that were still in the FIFO were shown one line event at a time, a FIFO depth
behind. The errors run showed the same lag with short lines and needed its pixel reset:

::

   NOTE errors: 20 us after the overflow the stream is 996 pixel cycles behind its BE; a pixel reset realigns it

The late-line probe (``make recovery``, slow frame at half its stated rate) failed on the
same RTL with 9 of 9 frames one line event late and opening before vsync had ended. The
slow frame's last units were still queued when the next frame's first line opened, and
its header pair, read behind them, restarted the line count one line too late.

Fix
===

Commit b2bfbf7 changes four things, specified in sections 6.3, 7.3 and 7.9 of the
specification.

* ``fifo_write`` writes a header 0 only with room for both header words. A word dropped
  at the full FIFO cuts the frame, and every word is dropped and counted until a header
  pair fits, which is written with a cut mark. The cut crosses to the pixel side, which
  drops the FIFO's content and holds its pipeline as after a link reset until it reads
  the marked header.
* Units left after a frame's last line are dropped in vertical blanking, up to the next
  header pair.
* ``msa_capture`` counts accepted frame starts in a 5-bit Gray frame number, which header
  0 carries and which crosses to the pixel side. An event due under a new number opens
  line 0 of that frame, drops older pending opens and, when the frame's header has not
  been read yet, drops the units and headers of older frames ahead of it.
* The header pair found that way does not restart the line count a second time.

The figures before and after are given in the following table. Each run was made with
the testbench built by Verilator 5.046, at the clock periods of design.json.

=======================================  ===========================  ===========================
Check                                    RTL 427e3ca                  RTL b2bfbf7
=======================================  ===========================  ===========================
header_drop run                          FAIL, 8 errors               PASS, 12 frames checked,
                                                                      line open 30.0 to 34.2
                                                                      cycles after BE
late-line probe, half rate               9 of 9 frames late, 9 open   0 of 9 late, 0 before
                                         before vsync ended           vsync ended, 0 counter
                                                                      events
late-line probe, stated rate             pass                         pass
errors run, overflow with short lines    realigned by a pixel reset   realigned within a frame
12 runs of design.json                   all pass                     all pass
``make latency``                         12 cycles at worst           12 cycles at worst over
                                                                      96,000 units
sign-off coverage, lines and branches    98.9%, 98.2%                 98.9%, 98.2%
sign-off mutants, all and control        26 of 30, 20 of 20           26 of 30, 20 of 20
``make four-state``                      no unknown control output    no unknown control output
synthesized cells, flops                 53,668 (run b6)              53,859, 7,634 flops
=======================================  ===========================  ===========================

The mutant draw moved with the changed RTL. Its survivors are now 4, 13, 20 and 30.
Survivors 13, 20 and 30 are survivors 12, 18 and 30 of record ``mutants``. Survivor 20 of
that record (fifo_write's mem_write without reset) is no longer a survivor, and survivor
4 is new:

::

   note: survivor 4 (all): rtl/unit_packer.sv:123: u_packer.beat_short[0] inverted in 'beat_short >= unit_count', in the logic of u_packer.beat_room (Yosys's $ge, pin A, bit 0 of 4)

Sign-off's lock, design, bench, mutants and coverage checks (``signoff run
signoff/edp_unpacker.toml --only lock,design,bench,mutants,coverage``) ran in 15.5
minutes on 3 cores, shared with the latency, synthesis and recovery runs (bench 544 s,
coverage 554 s, mutants 933 s). The lock check was not applicable in that working copy,
which has no locked limits beside it.

Failed and not checked
======================

Sign-off's crossings check was run on databases placed in the working copy, with a copy
of the sign-off configuration that reads 4_place.odb. The two new crossings pass there
under their top-level net names (commit 0293f30). On b2bfbf7 the check fails on a scan
chain that ends at the middle stage of the FIFO read pointer's synchronizer. With
``make place TIMING_DRIVEN=0`` the chain end is stage[15] (scan_out[10]), and a
timing-driven placement gave:

::

   fail synchroniser/u_fifo_read.u_pointer_sync.d: u_fifo_read.u_pointer_sync.d[2] to u_fifo_read.u_pointer_sync.stage[20]: stage 2 of 3 (u_fifo_read.u_pointer_sync.stage[11]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[12], u_fifo_read.u_pointer_sync.q[2]

RTL 427e3ca placed with ``make place TIMING_DRIVEN=0`` passes the same check (8 of 8
items). The stitching script keeps only a synchronizer's first stage from the end of a
chain, and the 36 flops added by this change move a chain end onto a second stage. The
stitching is the flow's and is not changed here. Gate-level simulation was not run.

No run reaches a cut that ends less than 2.1 us after it began, which the
specification lists as a known limitation. In RGB 10 at exactly 480 Mpix/s two lines of
the frames after the realigned ones opened with a back porch 3 beats short, one beat
beyond the specification's bound, and the header_drop run checks line timing on the
realigned frames only. The cause has not been traced.
