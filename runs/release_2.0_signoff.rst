==========================
Release 2.0 sign-off
==========================

Release 2.0 is the 1.25 GHz grade. This record gives the sign-off of its working build and what was
not run. The working build's layouts are those that make builds from commit 9c0d1aa (commits after
9c06aa1 change no input of the flow), with ``make handoff``, ``make views-of-record`` and ``make
top-bumps`` committed in 9c06aa1. Release 2.0 is not released: the design review's reset-stress
benches fail at 800 ps (run record The 1.25 GHz grade, section Reset stress at 800 ps).

What was run
============

* ``signoff run signoff/gvd_tile.toml --record`` (every check, 4 jobs, 29 minutes)::

      SIGNOFF PASS gvd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults, record

  Two earlier runs on the same layout failed: the first on the ``sdc`` check (the shift mode's data
  outputs still at 500 ps against the port table's 565 ps, fixed in 8d8b86d), and it also showed
  that the bench ran only the nine runs of release 1.1, since the fold of release 1.2's sources had
  left the flag's runs in its ECO descriptions (fixed in 9c0d1aa; without the limits run the
  coefficient-limit mutant survived).
* ``signoff run signoff/gvd_top.toml --record`` after it (4 jobs): every check that had finished after
  68 minutes passed (lock, size, structure, design, equiv, placement, parasitics, electrical, slack 36
  of 36, corners, rtl, lvs, clocks 16 of 16, constrained, exceptions, sdc 23 of 23, routing,
  coverage, macros, bench 14 of 14, power, ir, gatesim 20 of 20, mutants). Its sampled DRC had run
  127 of its 248 windows when this record was written, so the run's verdict, its record rows and
  the levels, rebuilt and goals checks were not read. The IR check read 1.59% on VDD and 1.73% on
  VSS (estimates).
* ``make -k own-checks``: every own check passed (floorplan 24 and 36 items, SLVT, flow reports 8
  and 8 items, flat timing 6 and 88 items, the reset simulations of both levels on RTL and
  netlists, the scan shift through every chain of both levels, and the proofs).
* ``.ci/run`` on a clean clone of commit 9c0d1aa with an empty HOME and an empty build folder, while
  the tile's sign-off ran beside it: 21 of 22 steps passed in 1,526 s; the review step failed on the
  reset-stress benches, now listed in ``signoff/pending``. An earlier CI run at a392b4e stopped when its
  tile bench step was ended from outside, and is not counted.

What was not run
================

* ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the lock, and ``signoff run
  --release`` on each configuration, which the release needs. Release 2.0 is not yet signed off.
* CI on an idle machine.

Worst paths
===========

Worst setup and hold slack of each level, mode and corner in the working build's sign-off (from the
runs' endpoint slacks), in ps:

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 10 28 10 28

   * - Level
     - Mode
     - Corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - tile
     - func
     - SS
     - +10.9
     - ``u_acs.point_decision[8]`` to ``u_lookahead.corrected[143]``
     - +41.0
     - ``u_lms.sample_line[140]`` to ``[144]`` (scan input)
   * - tile
     - func
     - TT
     - +95.3
     - ``u_registers.cfg_rdata[1]`` to its pin
     - +25.5
     - ``u_acs.point_decision[6]`` to ``[7]`` (scan input)
   * - tile
     - func
     - FF
     - +126.5
     - ``u_registers.cfg_rdata[1]`` to its pin
     - +15.4
     - ``u_lms.sample_line[140]`` to ``[144]`` (scan input)
   * - tile
     - shift
     - SS, TT, FF
     - +7,017.1 or more
     - ``scan_en`` to the clock gates' and flops' scan enables
     - as in func
     -
   * - top
     - func
     - SS
     - +68.8
     - ``smp_data[254]`` to ``u_feeder7.input_data[30]``
     - +23.9
     - ``u_feeder5.line[494]`` to ``aligned_data[12]`` (scan input)
   * - top
     - func
     - TT
     - +180.8
     - ``smp_data[198]`` to ``u_feeder6.input_data[6]``
     - +15.4
     - as at SS
   * - top
     - func
     - FF
     - +237.4
     - ``smp_data[198]`` to ``u_feeder6.input_data[6]``
     - +9.4
     - ``smp_data[19]`` to ``u_feeder0.input_data[19]``
   * - top
     - shift
     - SS, TT, FF
     - +144.1 or more
     - ``u_cfg_handler.request_word`` to ``u_agent0.held_data`` (bound of 800 ps)
     - as in func
     -

The top is timed by the tile's views; the flat timing over both levels gives +2.8 ps register to
register at SS (``u_tile5/u_metric.candidate_metric[148]``), +7.0 ps on the ACS loop of every
instance and +10.4 ps of hold at FF.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (889 ps)
     - Release 2.0 working build (800 ps)
     - Cause
   * - Tile setup / hold
     - +37.9 / +12.3 ps
     - +10.9 / +15.4 ps
     - setup: period 89 ps shorter and Vt recovery to a 5 ps floor; hold: see below
   * - Top setup / hold
     - +76.2 / +9.2 ps
     - +68.8 / +9.4 ps
     - period; the top's worst path is now a sample input
   * - ACS loop, flat, each instance
     - +51.9 ps
     - +7.0 ps
     - period 89 ps shorter, synthesis against 800 ps, then the recovery
   * - Tile cells, synthesized
     - 50,954 in the layout
     - 53,689
     - synthesis against 800 ps (+5.4%)
   * - Tile cell area
     - 7,915.1 µm²
     - 8,398.3 µm²
     - synthesis and repair against 800 ps (+6.1%)
   * - Tile die, utilization
     - 12,135 µm², 66.5%
     - 12,616 µm², 67.9%
     - floorplan from the larger synthesized area
   * - Top die, utilization
     - 114,239 µm², 62.4%
     - 119,698 µm², 62.7%
     - larger tiles, a 3.24 µm channel
   * - SLVT share, tile / top
     - 16.5% / 3.9%
     - 17.7% / 4.4%
     - repair took 32% at placement; the recovery turned 5,490 back
   * - Power, tile
     - 39.73 mW
     - 45.77 mW
     - clock 11% faster (44.1 mW at 1.2's cells), 5.4% more cells, less the recovery
   * - Power, top
     - 383.4 mW (est.)
     - not read (the run had not ended)
     - the tiles and the clock
   * - IR drop (VDD), tile / top
     - 0.38% / 1.97% (est.)
     - 0.42% / 1.59% (est.)
     - tile: power; top: power against bumps every 40 µm instead of 50
   * - Insertion, skew across
     - 541.3, 42.5 ps
     - 555.6, 44.5 ps
     - a die 4.8% larger, so a longer trunk
   * - Tile port registers off the mean
     - 6.9 ps
     - 16.5 ps (limit 40 ps)
     - a new tree
   * - Chains of a tile
     - 490 or 491, chain 5 497
     - 491 or 492
     - stitched again on the new placement

The tile's hold rose from 12.3 to 15.4 ps. Release 1.2's 12.3 ps was the ECO's scan link into a spare
flop beside the register port, which the ECO did not repair for hold (run record Release 1.2's
layout at 800 ps); without it release 1.1's figure was 15.5 ps. Release 2.0 places and stitches its
chains again and repairs hold with its margin of 15 ps, and its worst hold is a scan link of the LMS
sample line at +15.4 ps. The Vt recovery only slowed cells, which does not take hold away.
