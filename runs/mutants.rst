===============================
Mutants and the late-line probe
===============================

Sign-off's design, bench, coverage and mutants checks were run on RTL 427e3ca with the
testbench of commit c037f0e, in which the errors run holds the line start errors after
the slow frame and after the FIFO overflow to one a line. All four passed:

::

   PASS  bench        17 of 17 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 570 s

The mutant figures before and after that commit are given in the following table. The
earlier figures are those of the mutants check on RTL 427e3ca with the previous
testbench. Mutant 9 was proved equivalent by the check and is left out of the counts.

=========  ===================  ===================
Draw       Before c037f0e       With c037f0e
=========  ===================  ===================
all        26 of 30             26 of 30 (86.7%)
control    19 of 20             20 of 20 (100%)
=========  ===================  ===================

Mutant 100 is now caught by the errors run. It holds the open condition at 1 in the
logic of u_timing.line_error, so that flag is cleared in every cycle and a line start
error pulses for every word discarded instead of once for the line. The errors run
printed:

::

   ERROR 260133.2 ns: underflow: 28 line start errors, more than the 19 lines opened since the clear
   ERROR 330093.2 ns: overflow: 105 line start errors, more than the 51 lines opened since the clear

The design, bench and mutants checks were run again on the testbench with the late-line
probe (below), which is off unless +late_line is given. They passed with the same
figures and the same four survivors, mutant 100 again caught by the errors run, the
mutants check in 495 s on 3 cores.

Survivors
=========

The check left four mutants of the full draw, and it did not prove any of them
equivalent. The reasons below are read from the RTL and the behavioural models of the
SRAM macros, and they are not a proof. Each argues that no input the specification
defines makes a port see the mutant.

::

   survivor 12 (all): rtl/sram_sp_256x64.sv:16: u_line_store.bank[3].u_sram.select stuck at 1 at pin A_MEN of u_line_store.bank[3].u_sram.u_macro
   survivor 18 (all): rtl/lane_queue.sv:18: lane[2].u_queue.line_start is never reset
   survivor 20 (all): rtl/fifo_write.sv:126: u_fifo_write.mem_write is never reset
   survivor 30 (all): rtl/lane_gearbox.sv:173: lane[1].u_gearbox.cut_two stuck at 0 in '!cut_two', in the logic of lane[1].u_gearbox.shift_select

Mutant 12 adds a read of bank 3 in every idle cycle and a write into bank 3 with every
store to banks 0 to 2. In the model a read changes only the output register, and bank
3's pin registers load only in the cycle after a read issued to bank 3, which the
unchanged design makes too. A store of word w writes stray data into word
768 + (w mod 256), and since the write address only rises within an upper line, the
line's own store of that word comes later. A lower line of the same length reads only
words that its upper line stored.

Mutant 18 lets lane 2's queued line start keep its value through a link reset. With
link_clk running it loads the decoder's line start, which that reset holds at 0, in the
first cycle, while the gearbox and the crossbar behind it are still in reset. With
link_clk stopped in the reset a kept 1 only sets the lane's pending line start after
the release, and the decoder passes no byte before a BE, which raises the line start in
every lane alike.

Mutant 20 lets the FIFO's macro write enable keep its value through a link reset. A
kept 1 writes once more, at the pin registers' reset address 0 with data 0, in the
first link_clk cycle of the reset or after its release. The write pointer restarts at 0,
so the first word after the reset overwrites that entry before the pixel side can
read it, and a word read before the pixel side sees the reset never reaches the port,
since only the beats already in the skid buffer leave (edp_unpacker specification,
section 9.1).

Mutant 30 drops the !cut_two term of the single 32-bit shift, which only 32-bit units
use. At P = 32 each line starts with no bits held and a lane adds at most 32 bits a
cycle, so fewer than 32 bits stay held after each cut and the 64 bits of a second cut
never arrive. More could be held only if the unit size changed inside a line, which
takes a stream that breaks the blanking rule (edp_unpacker specification, sections 3.3
and 17).

Late-line probe
===============

``make recovery`` runs the bench's errors run with +late_line=2. Its slow frame then has
64-pixel lines in 256-pixel line periods and is sent at half its stated rate. After
six more frames the run gives the pixel domain a reset and follows the frames after
it. With SLOW_FRAME_DIVISOR=1 the same frame is sent at its stated rate, as a control.
On RTL 427e3ca the probe fails:

::

   ERROR 302353.2 ns: late-line probe: 9 of 9 frames after the slow frame late, line events late at most 1, 9 opened before vsync ended, 0 counter events
   RECOVERY FAIL: slow frame at 1/2 of its stated rate; after it 9 of 9 frames late by up to 1 line event, 9 opened before vsync ended, 0 counter events; after a pixel reset 0 of 5 frames late

The control passes:

::

   RECOVERY PASS: slow frame at its stated rate; after it 0 of 7 frames late by up to 0 line events, 0 opened before vsync ended, 0 counter events; after a pixel reset 0 of 4 frames late

The figures of both streams are given in the following table. At half rate the checker
follows the first frame after the slow one only loosely, so that frame's line opens are
not measured.

============  ========  ====  ================  ===========  ========  =====================
Slow frame    Frames    Late  Line events late  Early vsync  Counters  Late after pix reset
============  ========  ====  ================  ===========  ========  =====================
half rate     9         9     1                 9            0         0 of 5
stated rate   7         0     0                 0            0         0 of 4
============  ========  ====  ================  ===========  ========  =====================

At half rate every line of those frames opens at the next line's event, the last line of each frame
after the vertical blanking, and each frame opens before its vsync lines have ended.
No error counter moves over the six frames after the counters' clear. A pixel reset
realigns the output at once, and a link reset was not tried. The cause lies in the
specification's rules for line 0 and for realignment, which the RTL follows, so the
probe stays a listed miss (edp_unpacker specification, section 17) and is not one of
the bench's twelve runs. The build takes about 4 minutes with 3 jobs and each run
under 3 seconds. The same build ran the twelve runs without +late_line, and all of
them passed.
