===========================================
The project's own checks seen failing once
===========================================

Each check that the project writes was run once on a deliberately broken input, in a
scratch copy, to show that it fails. The inputs and the lines the checks printed are
given below.

Four-state netlist run
======================

``scripts/four_state.sh`` was given a copy of the synthesized netlist in which the
driver of vid_de was moved to an unconnected net. It printed:

::

   unknown control output at 463000: 000z0000010
   FOUR-STATE FAIL: 2406 unknown control outputs in 2406 cycles

On the unchanged netlist of commit 728159d it prints
``FOUR-STATE PASS: 2406 pixel cycles, no unknown control output``.

Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` was given a placed database in which one FIFO macro
was turned so that its pins faced the back of its neighbour. It printed:

::

   check macro_orientation: FAIL fifo_bank\[0\].u_sram.u_macro faces the back of fifo_bank\[4\].u_sram.u_macro; ...
   Error: check_floorplan.tcl, 413 floorplan check: 1 of 7 checks failed

The other six checks (utilization, outline, halos, pins, scan chains, routing layers)
passed on that database.

Latency testbench
=================

``tests/run_latency.sh`` was run on a copy of the RTL with the packer's residue age
limit raised from 5 to 7 cycles. It stopped with exit status 1 after:

::

   ERROR 50085.8 ns: frame 10 line 0 unit 27 (YCbCr422/8, 4 lanes, TU 32): latency 13 cycles
