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
