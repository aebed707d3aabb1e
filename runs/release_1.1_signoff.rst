=====================
Release 1.1 sign-off
=====================

Release 1.1 recovers area and power in the tile (run record Tile area and power recovery). This
record holds its sign-off runs.

Working build
=============

On the working build of the release's tree, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``
(52 minutes) gave these verdicts:

.. code-block:: text

   SIGNOFF PASS gvd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gvd_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record
           error drop/VDD: power.sources: ['M9', 15.046, 304.474] lies on no wire of VDD

The top's configuration still held the bump feed points of release 1.0's larger die, some beyond the
new die's edge. ``make top-bumps`` wrote those of the new outline (540 VDD and 405 VSS points), and the
IR check alone, run again, passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 336 s
   drop/VDD pass 1.9711 % (at most 2.25), 13.8 mV at u_fifo1.read_pointer_sync[6]$_DFF_P_ (372.303, 24.57)
   drop/VSS pass 1.8359 % (at most 2.25), 12.9 mV at u_fifo4.sram_write_byte[3]$_DFF_P_ (372.627, 277.02)

Every own check of that run passed: floorplan (24 and 36 items), flow reports, flat timing (ACS loop
+51.9 ps in all eight tiles, insertion 537.9 ps, skew across 39.1 ps), SLVT (16.5% and 3.9%), scan
shift through every chain, the four-state reset simulations, and the proofs.

Fresh clone
===========

Release 1.1 is commit 4973ee1. It was cloned afresh beside the specification's lock, with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--record`` ran there in 96 minutes (flows, hand-off
views, both sign-offs at 4 jobs, every own check and the proofs). The record it wrote equals the
committed ``runs/signoff.csv``, so the tree stayed clean.

.. code-block:: text

   SIGNOFF PASS gvd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gvd_top: 30 passed; not applicable: frozen, antenna, faults, record
   floorplan check of gvd_tile: 24 items met, 0 missed
   floorplan check of gvd_top: 36 items met, 0 missed
   flat timing check of gvd_top: 32 items met, 0 missed
   SCAN CHECK PASS: 72 chains of up to 988 flops, 128 bits each compared
   RESET CHECK PASS gvd_top: dec_valid, dat_valid, cfg_in_ready and cfg_out_valid known in all 104 cycles
   proof-partial-load: proofs passed, bad inputs failed as expected

Worst paths of that run:

.. code-block:: text

   gvd_tile setup/func/SS 0.037899 ns, u_lookahead.symbol_sample[14] to u_metric.candidate_metric[97]
   gvd_tile hold/func/FF  0.015459 ns, u_survivor.stored[533] to u_survivor.stored[803] (scan input)
   gvd_top  setup/func/SS 0.075523 ns, scan_in[43] to u_tile5/scan_in[3]
   gvd_top  hold/func/FF  0.009244 ns, cfg_in_valid to u_cfg_handler.state[0]

Its figures equal those of the working build: tile 50,954 cells, 12,135 µm², 39.71 mW, IR 0.38%;
top 20,773 cells of its own, 114,239 µm², 383.3 mW and IR 1.97% (both estimates), mutants 28 of 30 and
19 of 20, coverage 100%.

Release runs
============

In the same clone, ``signoff run --release`` on each level (8 jobs, one after the other) compared the
lock, the record, the views of record and the goals:

.. code-block:: text

   SIGNOFF PASS gvd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gvd_top: 31 passed; not applicable: frozen, antenna, faults

The top's run took 36 minutes, most of it in the deck (2,120 s) and the mutants (1,127 s).

Later commits
=============

Commit 56b8531 changes the flat timing script's order of two error messages (a loop with no register
is reported before a pattern that finds nothing), so that the bad input of an empty loop fails with its
own message again, and adds a bad input for the unmatched pattern; CI's tile bad-input step had failed
on the first. A CI run from an empty build folder on a clean clone of 56b8531 with an empty HOME passed
22 of 22 steps in 1,184 s (20 minutes) while the fresh clone's sign-off loaded the machine; the run on
4973ee1 had passed 21 and failed that step. The other later commits change documents and records only.
