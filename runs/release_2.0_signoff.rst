==========================
Release 2.0 sign-off
==========================

Release 2.0 is the 1.25 GHz grade, at commit c1e2dd9. This record gives its sign-off from a fresh
clone, its CI, the worst paths of each level, mode and corner, and a before and after against
release 1.2. The figures below come from those runs unless a line names another.

What was run
============

* ``.ci/run`` on a clean clone of commit c1e2dd9 beside the lock, with an empty build folder and an
  empty HOME, with nothing else running on the machine: 22 of 22 steps passed, 1,641 s in all
  (27.4 min; the steps ran for 1,634 s). Excerpt in ``runs/release_2.0_ci.txt``.
* ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in another fresh clone of c1e2dd9 beside the
  lock, whose build folder was an empty folder: every level from synthesis, ``make handoff``, then::

      SIGNOFF PASS gvd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults, record
      SIGNOFF PASS gvd_top: 30 passed; not applicable: frozen, antenna, faults, record

  The tile's run took 891 s and the top's 2,977 s, most of it the sampled DRC (248 windows). The
  record rows of both levels in ``runs/signoff.csv`` are this run's, and the verdict lines of every
  check are in ``runs/release_2.0_signoff.txt``. The own checks that ``make signoff`` runs after
  them (``make -k own-checks``) all passed: floorplan 24 and 36 items (spare flops within 16.6 µm of
  every tile register and 38.3 µm at the top), SLVT 17.7% and 2.7%, flow reports 8 and 8 items,
  flat timing 6 and 88 items (ACS loop +7.0 ps or more in all eight instances, flat setup +2.8 ps,
  hold +10.1 ps, insertion 591.0 ps, skew 59.6 ps across and 22.2 ps or less within a tile, every
  tile output bus within 565 ps, the worst 495.9 ps), the four-state reset simulations of both
  levels on RTL and netlists (STATUS known after reset), the scan shift through 8 tile chains of up
  to 492 flops and 72 top chains of up to 989, and the four proofs with their bad inputs failing.
  ``make signoff`` ended with status 0 after 5,777 s. The synthesized netlist and the final DEF of
  each level have the same checksums as those of the build on which the fix was judged, so the flow
  repeats exactly; the GDS files have different checksums, and what differs in them was not read.
* ``signoff run --release`` on each configuration in the same clone, after ``make signoff`` (one
  run at a time; the tile's at 8 jobs, 1,223 s, the top's at 14 jobs, 2,536 s)::

      SIGNOFF PASS gvd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults
      SIGNOFF PASS gvd_top: 31 passed; not applicable: frozen, antenna, faults

  The record check compared each run's figures with the rows that ``--record`` had written (16 and
  17 items passed), and the top's rebuilt check compared the views of record with those just built.

Worst paths
===========

Worst setup and hold slack of each level, mode and corner in the release's sign-off (from the runs'
endpoint slacks, read with ``scripts/slack_classes.py``), in ps:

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
     - +47.9
     - ``u_agent4.held_address[0]`` to ``u_agent4.response_data[0]``
     - +25.2
     - ``u_feeder5.line[490]`` to ``aligned_data[10]`` (scan input)
   * - top
     - func
     - TT
     - +176.8
     - ``smp_data[82]`` to ``u_feeder2.input_data[18]``
     - +14.4
     - ``u_feeder5.line[498]`` to ``aligned_data[16]`` (scan input)
   * - top
     - func
     - FF
     - +236.4
     - ``smp_data[82]`` to ``u_feeder2.input_data[18]``
     - +5.6
     - ``smp_data[237]`` to ``u_feeder7.input_data[13]``
   * - top
     - shift
     - SS, TT, FF
     - +166.3 or more
     - ``u_cfg_handler.request_word[23]`` to ``u_agent1.held_address[7]`` (bound of 800 ps)
     - as in func
     -

The top is timed by the tile's views; the flat timing over both levels (``make flat-timing-top``)
gives +2.8 ps register to register at SS (``u_tile5/u_metric.candidate_metric[148]``), +7.0 ps or
more on the ACS loop of every instance and +10.1 ps of hold at FF.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (889 ps)
     - Release 2.0 (800 ps)
     - Cause
   * - Tile setup / hold
     - +37.9 / +12.3 ps
     - +10.9 / +15.4 ps
     - setup: period 89 ps shorter and Vt recovery to a 5 ps floor; hold: see below
   * - Top setup / hold
     - +76.2 / +9.2 ps
     - +47.9 / +5.6 ps
     - setup: period 89 ps shorter, the agent's response path the worst; hold: see below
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
     - 119,698 µm², 62.8%
     - larger tiles, a 3.24 µm channel
   * - SLVT share, tile / top
     - 16.5% / 3.9%
     - 17.7% / 2.7%
     - tile: repair took 32% at placement, the recovery turned 5,490 back; top: a new repair on its
       own timing, with 47.9 ps to spare
   * - Power, tile
     - 39.73 mW
     - 45.77 mW
     - clock 11% faster (44.1 mW at 1.2's cells), 5.4% more cells, less the recovery
   * - Power, top
     - 383.4 mW (est.)
     - 436.1 mW (est.)
     - the eight tiles (+48.3 mW) and the faster clock in the top's own logic
   * - IR drop (VDD), tile / top
     - 0.38% / 1.97% (est.)
     - 0.42% / 1.59% (est.)
     - tile: power; top: power against bumps every 40 µm instead of 50
   * - Insertion, skew across
     - 541.3, 42.5 ps
     - 591.0, 59.6 ps
     - a die 4.8% larger and the top's tree built again with the reset fix: tiles 4 and 5 are
       clocked about 35 ps after tiles 6 and 7 (first build of the grade 555.6, 44.5 ps)
   * - ``clk_fabric`` at the top's port registers, SS
     - not recorded
     - 329.6 ps
     - the tree has eight levels of buffers to the FIFO read sides' synchronizers, six in the grade's
       first build (240.1 ps)
   * - Tile port registers off the mean
     - 6.9 ps
     - 16.5 ps (limit 40 ps)
     - a new tree
   * - Top port registers off the mean, ``clk_core``
     - not recorded
     - 18.5 ps (limit 40 ps)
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

The top's hold fell from 9.2 to 5.6 ps at FF. Its worst hold path is a sample input,
``smp_data[237]`` into ``u_feeder7.input_data[13]``: the input's minimum delay of 0 counts from the
port register nearest the mean clock arrival (``u_feeder5.line[412]``, clocked at 333.8 ps at FF),
and the top's tree clocks ``u_feeder7``'s input registers at 389.1 ps, 55 ps later, behind one more
level of buffers; three hold buffers cover it. The flow repairs hold with a margin of 10 ps against
its own reference of the port delays and ended at +10.1 ps; sign-off's reference reads 4.5 ps less.
Release 1.2's worst top hold was also a sample input (+9.2 ps). The top's setup at SS is the
configuration agent's path from the held address to its response word (+47.9 ps), an internal path
of ``clk_core``; the first build of the grade read +68.8 ps on a sample input.
