=================================
Closing sign-off and release 1.0
=================================

Both levels were signed off from a fresh clone of commit 3df968d with an empty build folder, first
with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 PNR_THREADS=8`` (every level from
synthesis, the hand-off views, the sign-off command on the tile and then on the top, and the own
checks), then with ``signoff run --release --record`` on the tile and on the top in the same clone.
The clone stood in a folder without the specification's lock beside it during the first run, so its
lock check read N/A there. The release runs had the lock beside the clone and compared it.

Commit 3df968d holds the narrowed outline, the spare cells, the ECO stage and the views of record.
The later commits change only CI, the own checks' scripts, documents and pictures, so the layout and
the sign-off configuration of the release are those of 3df968d.

Verdicts
========

The run of ``make signoff`` (``runs/closure_make_signoff.txt``)::

    SIGNOFF PASS gvd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gvd_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Lock and record read N/A there: the lock was not beside the clone, and ``--record`` writes the record
instead of comparing it. The release runs (``runs/release_1.0_signoff.txt``), with the lock beside
the clone and the record just written::

    SIGNOFF PASS gvd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gvd_top: 31 passed; not applicable: frozen, antenna, faults

In the release runs lock passed at both levels, record 16 of 16 and 17 of 17, the top's views of
record (rebuilt) 3 of 3, and the die-area goals (goals) at both levels. The figures of both runs are
equal.

Worst paths
===========

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Level
     - Check
     - Path
     - Slack
   * - tile
     - setup, SS
     - ``u_acs.point_decision[6]`` to ``u_lookahead.corrected[260]``
     - +23.9 ps
   * - tile
     - hold, FF
     - ``u_survivor.earlier[217]`` to ``u_survivor.earlier[577]`` (scan shift path)
     - +15.4 ps
   * - top
     - setup, SS
     - ``u_agent3.held_data[11]`` to ``u_agent3.deskew[5]``
     - +84.4 ps
   * - top
     - hold, FF
     - ``u_feeder3.line[245]`` to ``u_feeder3.input_data[22]``
     - +9.5 ps

Both modes give the same worst paths. The top's worst setup path runs from an agent's held request
word into a deskew register, a qualified crossing that the constraints bound at one core period.

Figures before and after
========================

Before: the recorded sign-off runs of commit f9219a0 (``runs/signoff.csv`` as it stood then).
After: the closing run above.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Die area (µm²)
     - 14,317.8
     - 14,345.3
     - 135,595
     - 133,355
   * - Die (µm)
     - 96.768 x 147.960
     - 95.904 x 149.580
     - 419.904 x 322.920
     - 416.448 x 320.220
   * - Setup slack, SS (ps)
     - +31.7
     - +23.9
     - +71.3
     - +84.4
   * - Hold slack, FF (ps)
     - +15.4
     - +15.4
     - +9.9
     - +9.5
   * - Cell area in sign-off (µm²)
     - 9,289.7
     - 9,382.5
     - 5,035.7
     - 5,211.3
   * - Wire length (mm)
     - 395.2
     - 402.9
     - 451.4
     - 465.7
   * - Power at TT on the workload (mW)
     - 45.95
     - 46.41
     - 433.4
     - 437.2
   * - Static IR drop, VDD and VSS
     - 0.34%, 0.35%
     - 0.36%, 0.40%
     - 1.91%, 1.80%
     - 1.89%, 1.89%
   * - Port registers off the mean clock arrival (ps)
     - 8.1
     - 8.1
     - 11.4
     - 20.8
   * - Synthesized cells
     - 63,784
     - 63,784
     - 20,718
     - 20,697

The cell areas now include the spare cells (92.8 µm² in the tile, 58.9 µm² at the top), and the top's
power counts each tile at its own run's figure. Power, the top's IR drop and the paths through the
SRAMs rest on the SRAM's typical-only model and on 2 mW assumed for each SRAM, so they are estimates.

Own checks
==========

Every own check of ``make own-checks`` passed in the same run::

    floorplan check of gvd_tile: 24 items met, 0 missed
    floorplan check of gvd_top: 36 items met, 0 missed
    met    SLVT share of gvd_tile: 15662 of 72478 cells, 21.6%, limit 35%
    met    SLVT share of gvd_top: 777 of 32877 cells, 2.4%, limit 35%
    flow report check of gvd_tile: 8 items met or listed, 0 missed
    flow report check of gvd_top: 8 items met or listed, 0 missed
    flat timing check of gvd_tile: 6 items met, 0 missed
    flat timing check of gvd_top: 32 items met, 0 missed
    RESET CHECK PASS gvd_top: dec_valid, dat_valid, cfg_in_ready and cfg_out_valid known in all 104 cycles
    SCAN CHECK PASS: 72 chains of up to 988 flops, 128 bits each compared

Flat timing gives the ACS loop +30.3 ps in each of the eight tiles, clk_core insertion 577.8 ps and
skew across the hierarchy 38.3 ps (slow) and 27.7 ps (fast), and 14.2 ps within each tile. The four
proofs passed, and each of their bad inputs failed as it must. The tile's and the top's reset and
scan simulations passed on the RTL and on both netlists.

Times
=====

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Time
   * - ``make signoff`` from an empty build folder (flow, hand-off, both sign-offs, own checks)
     - 4,678 s (78 minutes)
   * - Release run of the tile
     - 687 s
   * - Release run of the top
     - 2,593 s

Each sign-off ran at ``-j 8`` while CI and other runs also loaded the machine. The flow from empty
takes about 7 minutes of that, and the top's DRC (278 of 1,386 windows) most of the top's run.
