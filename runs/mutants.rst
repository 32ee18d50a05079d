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
equivalent:

::

   survivor 12 (all): rtl/sram_sp_256x64.sv:16: u_line_store.bank[3].u_sram.select stuck at 1 at pin A_MEN of u_line_store.bank[3].u_sram.u_macro
   survivor 18 (all): rtl/lane_queue.sv:18: lane[2].u_queue.line_start is never reset
   survivor 20 (all): rtl/fifo_write.sv:126: u_fifo_write.mem_write is never reset
   survivor 30 (all): rtl/lane_gearbox.sv:173: lane[1].u_gearbox.cut_two stuck at 0 in '!cut_two', in the logic of lane[1].u_gearbox.shift_select

The mutants check was run again on commit 1231f2a (RTL 427e3ca, testbench of
0eb4560) on 3 cores before the proofs below and gave the same result and the same
four survivors (``PASS  mutants  2 of 2 items passed, 400 s``). In the mutated
netlist a lost reset ties the register's reset pin inactive, so the register loads its
input at every edge, also during the reset. The testbench was not changed afterwards,
so the check was not run again.

Proofs
======

``make mutant-proofs`` (``tests/mutants/run.sh``) checks the survivors with
SymbiYosys on the installed Yosys, reading the RTL with read_slang. The script makes
each mutant from the current RTL itself and fails if the mutated text is not found.
Every clock is a free input of the solver's global step (multiclock), so the clock
gates' latches, the asynchronous resets and a stopped clock are modeled, and every
proof starts in reset. Each proof has a bad input that must give a counterexample.
The script fails when a proof ends other than proved, when a bad input passes, and
on an error or a time-out of 30 minutes. On commit 4f39c61, with 2 proofs at a time,
it took 9 min 48 s and printed:

::

   PASS  lane[2].u_queue.line_start: 7 loads, 0 outside lane_gearbox.sv, as expected
   PASS  lane[0].u_decode.line_start: 2 loads, 1 outside lane_queue.sv, as expected
   STRAY full pair: 0 of 2880 beats differ, 0 cycles with other handshakes
   STRAY short upper line: 384 of 2220 beats differ, 0 cycles with other handshakes
   PASS  mutant_18 pdr: proved in 583 s
   PASS  mutant_18 scan_reset: counterexample at step 2 as expected, 5 s
   PASS  mutant_30 pdr: proved in 379 s
   PASS  mutant_30 any_load: counterexample at step 6 as expected, 8 s
   PASS  mutant_12 prove: proved in 2 s
   PASS  mutant_12 write_fault: counterexample at step 8 as expected, 1 s
   PASS  mutant_20_write prove: proved in 13 s
   PASS  mutant_20_write any_write: counterexample at step 1 as expected, 1 s
   PASS  mutant_20_read prove: proved in 0 s
   PASS  mutant_20_read wide_window: counterexample at step 17 as expected, 0 s
   MUTANT PROOFS PASS: 10 tasks

An earlier run of the same proofs of 18, 30 and 12 on commit 6c357f3, with 3 at a
time, took 874 s and 222 s for the two abc pdr proofs, so their times depend on the
machine's load.

The results are summed up in the following table. A step is half a clock period or
less, since each clock is a free input.

========  ==========================  ==================  ==========  ======  ======================
Survivor  Result                      Scope               Engine      Time    Bad input fails at
========  ==========================  ==================  ==========  ======  ======================
18        proved, unbounded           block ports, func   abc pdr     583 s   step 2 (test_mode free)
30        proved, unbounded, under    gearbox ports       abc pdr     379 s   step 6 (size loaded
          the size rule                                                       with bits held)
12        proved by k-induction,      line store ports    smtbmc z3   2 s     step 8 (bank 0 write
          depth 4, under the stream                                           fault)
          rules
20        write side proved,          FIFO write side     abc pdr     13 s    step 1 (no difference)
          unbounded
          read side proved by         FIFO read side      smtbmc z3   < 1 s   step 17 (reads after
          k-induction, depth 8                                                the reset marked)
========  ==========================  ==================  ==========  ======  ======================

Mutant 18 is unobservable at the block's ports in func. The miter holds two copies of
lane 2's front end (reset synchronizer, decoder, queue and gearbox), one with the
queue's line start cut from its reset. Every other register and every output of the
two copies is compared at every step, with the clock, the reset port and all other
inputs free and test_mode at 0. abc pdr proves that they never differ. A line start
kept through the reset is loaded with the decoder's 0 at the two edges that the reset
synchronizer needs before it releases, also when link_clk stops during the reset, so
the earlier reading of this record that a kept 1 could reach the gearbox after a
stopped clock was wrong. ``tests/mutants/fanout.tcl`` reads the whole RTL and finds
the register's 7 loads all in lane 2's gearbox logic, so the gearbox outputs are its
only way to a port. The same check finds a load outside the queue for lane 0's
decoder line start, which also feeds the frame control. With test_mode free, the port
reset bypasses the synchronizer and the kept value shows at step 2, so the result
holds in func, where test_mode is 0.

Mutant 30 is proved at the gearbox's ports under three rules: at most four bytes a
cycle, scan_en at 0, and a new unit size taken only at an edge after which no bits are
held since the last line end (the size rule). Every register and output of the
gearbox and of its mutant is compared. Without the size rule the check fails at step
6, with 32 bits held under 48-bit units, the size changed to 32 bits and 64 bits
available in the next cycle. The block keeps the size rule for every stream that
keeps the blanking rule, since no pixel byte reaches a gearbox between a line end and
the new unit size (edp_unpacker specification, section 4.6), but that step is not
part of the proof. A stream that breaks the blanking rule is the known limitation of
section 17, where the frame's first bytes are cut with the previous size and the
specification gives no output to check. Mutant 30 therefore stays a survivor.

Mutant 12 is proved on the line store alone, with the macros' read data free. One
arbitrary bank 3 address is followed: a store to banks 0 to 2 at that address marks
it, as the mutant's stray write does, and a store to bank 3 clears the mark. A read
of a marked word is followed through the read pipeline and the queue, and the
property is that no joined beat takes one. Invariants on the write counter, the read
order and the index of the marked word make it inductive. The proof holds under two
rules at the line store's input: an upper line holds at most 960 words, and a lower
line is no longer than the upper line stored before it. The rest of the argument is
read from the macro model: the mutant's extra reads change only bank 3's outputs, and
bank 3's pin registers load only in the cycle after a read that the design issues
itself. With every store to bank 0 marked, as a write fault would, the check fails at
step 8.

Outside the second rule mutant 12 is seen. ``tests/mutants/line_store_stray_tb.sv``
runs the line store and its mutant side by side on the kit's SRAM model in Verilator.
After a pair of 960-word lines it sends an upper line of 300 words and a lower line of
960:

::

   STRAY full pair: 0 of 2880 beats differ, 0 cycles with other handshakes
   STRAY short upper line: 384 of 2220 beats differ, 0 cycles with other handshakes

Words 768 to 959 of the second lower line then take stray data in the mutant and the
previous pair's data in the design, in both beats that each word joins. A stream comes
to this case when an upper line of a 4:2:0 frame wider than 3,072 pixels is cut short,
for example with a line length error. The specification gives no value for the
chroma past the end of a short upper line, so no testbench run can check it, and the
mutant stays a survivor. A run at the block's ports was not made.

Mutant 20 is proved in two parts, and the rest is argued. The first part compares
the FIFO write side with its mutant, behind the link reset synchronizer: every other
output is the same, and the write enables differ only while the link logic is in
reset, when the pin registers hold address 0 and data 0 (abc pdr). Every stray write
therefore puts zeros into entry 0 during a link reset. Asked for no difference at all,
the check fails at step 1, at power-up. The second part is on the FIFO read side with
the macro's read data free. Every read issued while the link reset is low is marked,
whatever its entry, a marked read is followed into the two-entry buffer, and the
property is that neither the head word nor the word behind it is marked while the
reader's peer flag is low (k-induction at depth 8, with invariants on the buffer and
the flag's synchronizer). It holds under a link reset of at least four pixel clock
edges (the specification's 320 ns are about 38), scan_en at 0 and a start in reset.
With every read after the first link reset marked, the check fails at step 17.

Two steps are read from the RTL and not proved. The unpacker, the only reader of
those words, takes a word only while its flag is low. A miter of the unpacker alone,
not kept, showed that its beat register can take bits of a word that it does not
take, above the beat's last unit, which the RTL's comment says every later stage
ignores. That was not followed further. After the reset both pointers restart at
entry 0, so the first word written afterwards replaces the stray one before the
reader can reach it.
A proof of that FIFO order (both sides, both clocks free, one followed entry) was
stopped undecided after 20 minutes of abc pdr and is not kept. With weaker reset and
clock rules it had found that a link clock that stops right after a pixel reset of
only four link clock edges lets the reader take a stale entry, which the
specification's reset length and running clocks rule out. A first attempt at the
whole, a miter of the read side and the unpacker, was stopped undecided after 22
minutes and is not kept either. The proofs read ``rtl/fifo_write.sv`` and
``rtl/fifo_read.sv`` as they are now, and the change of ``rtl/fifo_write.sv`` for the
FIFO overflow recovery, on another branch, can move or replace the mutant. Mutant 20
stays a survivor.

The results before and after these proofs are compared in the following table. The
mutants check itself is unchanged at 26 of 30 and 20 of 20.

========  ==============================  ================================================
Survivor  Before                          After
========  ==============================  ================================================
12        argued from the RTL and models  proved under the stream rules, seen at the line
                                          store past them
18        argued, with a wrong step       proved unobservable at the ports in func
20        argued                          write and read sides proved, the rest argued
30        argued                          proved at the gearbox for size changes with no
                                          bits held
========  ==============================  ================================================

Survivor 4 of the draw on b2bfbf7
=================================

The draw on RTL b2bfbf7 (record ``recovery``) left a new survivor in the packer:

::

   note: survivor 4 (all): rtl/unit_packer.sv:123: u_packer.beat_short[0] inverted in 'beat_short >= unit_count', in the logic of u_packer.beat_room (Yosys's $ge, pin A, bit 0 of 4)

beat_room is set when a beat's units fit in what is left of the open line, and
beat_short is that remainder, held at 15 when more are left. With bit 0 inverted the
comparison changes in two cases. Where the remainder is odd and equal to the beat's
unit count, the beat is still taken whole and leaves no remainder, so nothing changes.
Where the remainder is even and the beat holds one unit more, the mutant takes the
beat as fitting. The remainder then wraps to 0xFFFF, and every later unit of the line
is written to the FIFO instead of being dropped (specification, section 4.4).

A beat with one unit more than an even remainder needs an odd unit count, and on two
and four lanes every beat carries a multiple of the lane count. On one lane a beat
holds one or two units, so the mutant is seen only where a unit past the line's end
comes alone in its cycle with more units of the line behind it. The lanes run sends
that case, but in the last line of its frame. Units left after a frame's last line
are dropped in vertical blanking (section 7.9), so the kept units never reach a port.

The new run extra_units sends RGB 8 on one lane at 180 Mpix/s with no fill, in frames
of three lines, where the gearbox cuts 1, 1 and 2 units in turn over three cycles.
Four units follow the end of line 0 or line 1, at widths 252 to 255, so that the line
ends at each point of that pattern. Each such frame must count one line length error
and nothing else, and the next line must open on its own sol. The run is part of the
second bench, beside header_drop, since design.json holds twelve runs.

A copy of the RTL with line 123 changed to
``{beat_short[3:1], ~beat_short[0]} >= unit_count`` was built under ``build/`` with
the Verilator command of ``tests/recovery/run.sh`` and is not kept. The run passed
on RTL b2bfbf7 in 1.4 s and failed on the copy at every width:

::

   ERROR 41513.2 ns: width 252, four units past the end of line 0 of 3: line start counter is 1, expected 0
   ERROR 60733.2 ns: width 253, four units past the end of line 1 of 3: line start counter is 1, expected 0
   ERROR 79933.2 ns: width 254, four units past the end of line 0 of 3: line start counter is 1, expected 0
   ERROR 99153.2 ns: width 255, four units past the end of line 1 of 3: line start counter is 1, expected 0
   BENCH FAIL (4 errors)

The picture itself was correct in the mutant. At the next line's open the kept units
were discarded up to its sol before its first beat was due, so only the line start
counter shows the mutant.

Sign-off's design, bench and mutants checks (``signoff run
signoff/edp_unpacker.toml --only design,bench,mutants -j 3``) then ran on commit
957938f in 11 min 25 s on 3 cores:

::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 286 s
   PASS  mutants      2 of 2 items passed, 684 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 10 (all): rtl/fifo_read.sv:180: u_fifo_read.read_pending stuck at 1 in 'read_pending & (fill_select != drain_select)', in the logic of u_fifo_read.side_popped
           note: survivor 13 (all): rtl/sram_sp_256x64.sv:16: u_line_store.bank[3].u_sram.select stuck at 1 at pin A_MEN of u_line_store.bank[3].u_sram.u_macro
           note: survivor 20 (all): rtl/lane_queue.sv:18: lane[2].u_queue.line_start is never reset

The check's own run of mutant 4 failed with the same four errors, and its list gives
the mutant as caught by ``tb_edp_unpacker.test=extra_units``. The figures before and
after the new run are given in the following table.

===================  ==========================  ==========================
Item                 Record ``recovery``         With extra_units
===================  ==========================  ==========================
all                  26 of 30 (86.7%)            27 of 30 (90%)
control              20 of 20 (100%)             20 of 20 (100%)
survivors            4, 13, 20, 30               10, 13, 20
mutant 10            set aside by the check      survivor, analysis not
                                                 finished
===================  ==========================  ==========================

The survivors also moved for a reason outside the bench. In the run of record
``recovery`` the check set mutant 10 aside and drew 30 in its place. In this run its
analysis of mutant 10 stopped at the check's own CPU limit (the pdr log ends at
14.76 s, run under a limit of 28 CPU seconds, with the machine's other cores loaded),
so 10 stays a survivor and 30 was not drawn. Survivor 10 has not been studied, and
the gearbox mutant 30 was not simulated in this run, while its proof under ``make
mutant-proofs`` is unchanged. At a release only the runs of design.json count, which
catch 26 of 30 (86.7%), since extra_units belongs to the second bench.

Sign-off's coverage check passed on the same commit in 216 s with 98.9% of lines
(1,569 of 1,586) and 98.2% of branches (601 of 612), as before. Gate-level simulation
and ``make recovery`` were not run on this testbench.

Survivor 10 of the draw on b2bfbf7
==================================

Mutant 10 is set in the head sideband of the FIFO read side:

::

   survivor 10 (all): rtl/fifo_read.sv:180: u_fifo_read.read_pending stuck at 1 in 'read_pending & (fill_select != drain_select)', in the logic of u_fifo_read.side_popped

side_popped is the sideband that word_side takes at a pop, which is that of the
entry behind the head or, when a word arrives into that entry in the same cycle, the
macro's output. With read_pending held at 1 the macro's output is also taken when no
word arrives. The entries differ in select only when one word is held, so such a pop
empties the buffer and word_valid falls. In the next cycle word_side is loaded again
from the head path, which the mutant does not change, so the wrong value stands for
exactly one cycle with no word offered. It can be seen only where the unpacker
reads word_side while word_valid is low, and in func it never does. No testbench run
can therefore catch it, and the mutant was proved unobservable instead.

The proof is in two parts, added to ``make mutant-proofs``. ``tests/mutants/run.sh``
makes the mutant from ``rtl/fifo_read.sv`` with sed and fails when the expression is
not found exactly once. The fan-out check (``tests/mutants/fanout.tcl``) reads the
whole RTL and finds that every load of ``u_fifo_read.word_side`` lies in the
unpacker's logic. For ``u_fifo_read.word_valid`` it must find a load outside the
unpacker, in the read side's own pop logic, and does.

* ``mutant_10_read`` compares the read side with its mutant, with the clock, both
  resets, scan_en, the macro's read data and word_ready free. Every output is equal,
  and word_side is equal whenever word_valid is high (abc pdr). Asked for word_side
  in every cycle, the check fails at step 14.
* ``mutant_10_unpack`` compares the unpacker with a copy whose word_side is forced to
  0 while word_valid is low, with every input free and scan_en at 0. Every register
  and output is equal. abc merges the corresponding registers (scorr) before pdr.
  With scan_en free the check fails at step 2, where the frame number register
  loads word_side through the open header gate.

Since the read side's word outputs come from its registers and the unpacker is their
only reader, the two results give by induction over the cycles that the block's
ports are the same with and without the mutant in func. That step of the argument is
not itself proved by a tool. Scan capture (test_mode at 1 with scan_en at 0) is not
covered.

Both parts were run on commit 0638f9f, one proof at a time, with ``MUTANT_ONLY`` set
to each file. The whole of ``make mutant-proofs``, now 14 tasks, was not run.

::

   PASS  u_fifo_read.word_side: 30 loads, 0 outside unit_unpacker.sv, as expected
   PASS  u_fifo_read.word_valid: 6 loads, 1 outside unit_unpacker.sv, as expected
   PASS  mutant_10_read prove: proved in 48 s
   PASS  mutant_10_read any_cycle: counterexample at step 14 as expected, 14 s
   PASS  mutant_10_unpack prove: proved in 59 s
   PASS  mutant_10_unpack scan_side: counterexample at step 2 as expected, 70 s

The attempts that did not finish are listed in the following table. None is kept.

==================================  =====================  ==========================
Miter                               Engine                 Result
==================================  =====================  ==========================
read side and unpacker together     abc pdr                stopped undecided, 7 min
read side and unpacker together     abc bmc3, bad input    stopped at step 7, 5 min
read side and unpacker together     abc scorr and pdr      time-out at 25 min
unpacker alone                      abc pdr                stopped undecided, 16 min
unpacker alone                      smtbmc yices, depth 6  stopped undecided, 8 min
==================================  =====================  ==========================

A first k-induction of the unpacker miter, built with ``-ignore_gold_x`` as the
other miters are, failed its induction step within 15 s. Its trace held a difference
in the ring in every assumed step, and the x masks of that option were among its
hundreds of free inputs, so the yices run in the table was made without the option.

The sign-off mutants check was not run again. Its own analysis of mutant 10 is
unchanged, so on a loaded machine the check will still list 10 as a survivor, and
its figures stay at 27 of 30 and 20 of 20.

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

The whole ``make mutant-proofs`` was run on commit 7dc21fb with two jobs, beside the
ECO stage, and passed its 14 tasks in 24 minutes:

::

   PASS  mutant_18 pdr: proved in 1445 s
   PASS  mutant_30 pdr: proved in 790 s
   PASS  mutant_10_read prove: proved in 61 s
   PASS  mutant_10_unpack prove: proved in 68 s
   PASS  mutant_10_unpack scan_side: counterexample at step 2 as expected, 76 s
   MUTANT PROOFS PASS: 14 tasks
