=========================================
One-line faults: a clear during a clear
=========================================

A one-line fault in ``rtl/apb_regs.sv`` was reported to pass every test of continuous
integration on commit 05ae54d. Line 235 decides what the link clear's pending bits
become in each pclk cycle:

::

   old: if (link_clear_start & link_clear_ready) begin
   new: if (!(link_clear_start & link_clear_ready)) begin

With the fault the pending bits are kept in the cycle in which the handshake takes
them and replaced by the current write in every cycle in which the handshake is out.
A single clear still reaches the link domain, one cycle later. A second clear written
while the first one's transfer is out is lost: its counter is masked to read 0 until
the shadow copies after the first transfer arrive, and then reads its old count. The
edp_unpacker interface (requests that meet) states that every counter named by either
write is cleared.

No run of the bench wrote two clears close together. The errors run clears one
counter at a time and reads it back 2 us later, and the registers run writes one clear
at a time. The bench therefore had no output that could show the fault.

Test
====

The testbench gained the run ``clear_in_flight`` (specification, section 16), in
sign-off's second bench. A pair of ERR_CLEAR writes goes out on the bus with 0 to 9
idle pclk periods between the first one's access phase and the second one's setup
phase; with 0 they are back to back. The second access phase then falls 1 to 10 pclk
periods after the cycle in which the first clear's transfer starts. Link points give
counters 0 and 1 one event each (a bad K in horizontal blanking, an FE in vertical
blanking) and clear them in both orders at every gap. Pixel points send a frame whose
fill is sized for half its stated rate, so that counter 7 counts underflows, and
clear counter 8, then counter 7, at gaps 0, 3, 6 and 9. 2 us after each pair every
counter must read 0, a clear of all counters separates the points, and at the end
counters 0 and 1 count one event each again.

``make faults`` writes each fault of ``tests/faults/faults.txt`` into a copy of the
RTL, builds the bench on it and runs the run named for the fault, which must fail. A
fault whose line no longer holds the stated text fails the script. ``make
faults-miss`` gives the script the same fault with the registers run, which does not
catch it, and passes only when the script reports that fault as not caught. Neither
target is in continuous integration, since each builds the bench again (1,273 to
1,470 s here). The script keeps a bench whose inputs (the faulty RTL copy, the
testbench and the models) have the same content, and builds it again otherwise.

Results
=======

All runs are on the RTL of c955c17 with the testbench of commit 94894fe; the fault
script as committed with this record.

* The run passes on the unchanged RTL in 1.8 s (399.8 us simulated, 84 frames; bench
  built by the script's commands on ``rtl/``).
* ``make faults``: the run fails on the fault at gaps 0 to 3, where the second write
  meets the first transfer. From gap 4 on the run passes on the fault. The fault loses
  a second clear only when the handshake is still out in the cycle after that write,
  so by that reasoning the handshake had returned there; no signal inside the block
  was traced.

  ::

     fault link_clear_taken: bench built in 1273 s
     ok   link_clear_taken: run clear_in_flight fails on the fault (exit 0, 4 error lines)
     ERROR 32933.2 ns: link counters 0 then 1, 0 idle pclk periods between the writes: fill framing counter is 1, expected 0
     ERROR 58493.2 ns: link counters 1 then 0, 1 idle pclk periods between the writes: ctrl symbol counter is 1, expected 0
     ERROR 84193.2 ns: link counters 0 then 1, 2 idle pclk periods between the writes: fill framing counter is 1, expected 0
     FAULTS PASS: all 1 faults caught

  The script prints the first three error lines; the run's log has the fourth:

  ::

     ERROR 109733.2 ns: link counters 1 then 0, 3 idle pclk periods between the writes: ctrl symbol counter is 1, expected 0

  A second ``make faults`` kept the bench and gave the same lines in 2.7 s.

* ``make faults-miss`` passes: the script reports the registers run as passing on the
  fault and fails.

  ::

     fault link_clear_taken_registers: bench built in 1275 s
     MISS link_clear_taken_registers: run registers passes on the fault (apb_regs.sv line 235)
     FAULTS FAIL: 1 of 1 faults not caught
     FAULTS-MISS PASS: the fault script failed on the uncaught fault, for that reason

  A fault entry whose line number did not hold the stated text (line 239 for the pixel
  clear's condition, which is on line 240) stopped the script with ``FAULTS FAIL:
  fault pix_clear_taken not applied``.

* A probe with the same fault on the pixel side (line 240, the pixel clear's
  condition), written into a copy of the RTL by the same script from a list outside
  the repository, is caught by the pixel points at gaps 0 and 3:

  ::

     fault pix_clear_taken: bench built in 1470 s
     ok   pix_clear_taken: run clear_in_flight fails on the fault (exit 0, 2 error lines)
     ERROR 290253.2 ns: pixel counters 8 then 7, 0 idle pclk periods between the writes: fifo underflow counter is 16, expected 0
     ERROR 316993.2 ns: pixel counters 8 then 7, 3 idle pclk periods between the writes: fifo underflow counter is 17, expected 0
     FAULTS PASS: all 1 faults caught

* Sign-off's lock, design, bench, coverage and mutants checks (``signoff run
  signoff/edp_unpacker.toml --only lock,design,bench,mutants,coverage``, 6 jobs) pass.
  The mutants check runs every run of both benches on the unchanged RTL, this one
  included. The figures are those of record ``repairs_third``: 27 of 30 (86.7% by the
  design's own bench), control 100%, survivors 13, 20 and 30, mutant 10 set aside by
  the check's rule. No mutant of this draw names the new run as the one that caught it.

  ::

     PASS  coverage     3 of 3 items passed, 219 s
     PASS  bench        17 of 17 items passed, 220 s
     PASS  mutants      2 of 2 items passed, 672 s
