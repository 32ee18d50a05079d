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

Mutant proofs
=============

Each proof of ``tests/mutants/run.sh`` has its own bad input, which must give a
counterexample in every run (record ``mutants``). The script itself was run with
MUTANT_ONLY=mutant_12 in a scratch copy whose line store harness had lost the rule
that a lower line is no longer than its upper line. The induction then fails, and
the script stopped with exit status 1 after:

::

   FAIL  mutant_12 prove: UNKNOWN where proved was expected (log /tmp/scratch_mut/build/mutants/mutant_12_prove.log)
   PASS  mutant_12 write_fault: counterexample at step 7 as expected, 2 s
   MUTANT PROOFS FAIL: 1 of 2 tasks

On the routed layout
====================

The project's own checks were run on the final database of run r3 (commit 3b4fdb6),
the clock scripts with the flow's one nominal SPEF at both corners. Their results
are given in the following table.

=====================  ======  ================================================================
Check                  Result  Figures
=====================  ======  ================================================================
scan shift             pass    18 chains, 7,598 flops, 513 shift cycles
scan shift, faults     fails   as it must: a cut chain and a flop held out of shift are found
four-state             pass    2,406 pixel cycles, no unknown control output
latency                pass    12 link cycles at worst over 96,000 units
clock insertion, skew  fail    link_clk 2.793 ns and 0.665 ns at the slow corner, both modes, at lane[0].u_gearbox.size_hot[6]
clock slew             fail    pix_clk 0.522 ns slow, 0.476 ns fast at pix_clk_trunk_n3/A; 0.305 ns fast at pix_clk_tap_south/A
trunk report           fail    291 trunk segments or nets at single width (the rule is taken off before global routing)
targets                fail    data slew 6.223 ns at the slow corner at _70865_/A2; aging derate, transition limits, TopMetal2 unused, utilization and outline pass
=====================  ======  ================================================================

The pix_clk trunk's slew follows from its single-width wire, whose rule the flow
takes off before global routing, and the data slew from the global route's detours.

Views and hand-off set
======================

``flow/views.tcl`` holds the total capacitance of each SPEF to its factor against the
nominal one. Its first version scaled the minimum corner by 0.88 / 1.12 from the
maximum, taking ``adjust_rc`` to act on the previous call's values, and stopped on
run r6's database with:

::

   parasitics nom: 78507 nets of 78507 routed, 1197.2 pF
   parasitics max: 78507 nets of 78507 routed, 1340.9 pF
   parasitics min: 78507 nets of 78507 routed, 940.7 pF
   Error: views.tcl, 105 parasitics min: 0.7857 times the nominal capacitance, 0.88 expected

``adjust_rc`` scales the extraction's own values, so each corner now takes its factor
directly, and the minimum corner came to 1,053.5 pF, sign-off's figure for the fast
corner on run s6.

``scripts/check_handoff.tcl`` ended its first sessions with a Tcl error (the clock pins'
insertion arcs have no related pin), and each such session counted as a failure:

::

   FAIL session edp_unpacker_typ_func.lib ended without a verdict:
   FAIL: 6 failures in the hand-off set

``make test-handoff`` runs the check on the set of run r6 (built at commit 956c389),
which passes, and on five bad copies of it: the fast ``func`` Liberty view stamped
with the global route's database and the abstract without the pin of ``vid_valid``,
both with the manifest brought up to date, the netlist changed after the manifest was
written, the max SPEF left out of the set and its manifest, and one manifest line
naming another run. The check refused each of them with the lines below.

::

   FAIL edp_unpacker_fast_func.lib comes from another layout (sha256 0d693d5664f0...)
   FAIL vid_valid: netlist port without a pin in the abstract
   FAIL edp_unpacker.v: checksum 66698466b8c6..., the manifest has 8689d767ad61...
   FAIL edp_unpacker_max.spef is missing from the manifest
   FAIL manifest: files from more than one run or commit: run r0, commit 956c389...; run r6, commit 956c389...

``make test-views`` still refuses its five bad inputs with the views' new parasitics
message (``parasitics nom: 0 nets extracted of 0 routed``), and the targets check
fails every target on its bad inputs with the max SPEF.
