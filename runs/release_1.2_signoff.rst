=======================
Release 1.2 sign-off
=======================

Release 1.2 is signed off from a fresh clone of its commit beside the lock, with an empty build
folder: ``make signoff SIGNOFF_ARGS=--record`` (release 1.1's databases, the ECO, the hand-off views,
the sign-off command on the ECO tile and the ECO top, and the own checks on the ECO layouts), then
``signoff run --release`` on each ECO configuration. The working build's runs that came first are
below, then those of a fresh clone of commit a38ae30 beside the lock, built from an empty folder with 4
sign-off jobs, then CI's.

Working build
=============

``signoff run signoff/gvd_tile_eco.toml --record`` on the working build gave SIGNOFF PASS, 28 passed
(lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, frozen,
placement, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals)::

    figures: bench_cycles=4007 bench_port_bits_per_cycle=8 synth_cells=50317 die_area_um2=12135
    core_area_um2=11875 cell_area_um2=7915.1 wire_length_um=3.0162e+05 power_mw=39.728 period_ns=0.889
    setup_slack_ns=0.037901 hold_slack_ns=0.012306 timed_endpoints=19842 exceptions=1
    SIGNOFF PASS gvd_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top's first whole run on the working build read release 1.1's DEF both as the start of its
``[frozen]`` table and as the final layout, which sign-off refuses ("frozen.start is the final layout
itself"). The top's frozen table now starts from release 1.1's routed netlist and keeps ports,
netlist, logic and clock tree, and the top's layout is release 1.1's DEF itself.

The same run on the working build, with that table still starting from the DEF, passed 29 checks and
failed only frozen and goals (the figures that need a layout start); its figures::

    figures: bench_cycles=9460 bench_port_bits_per_cycle=8 synth_cells=20773 die_area_um2=1.1424e+05
    core_area_um2=1.1264e+05 cell_area_um2=5155.3 wire_length_um=4.4216e+05 power_mw=383.41
    period_ns=0.889 setup_slack_ns=0.076164 hold_slack_ns=0.009244 timed_endpoints=43744

Fresh clone of commit a38ae30
=============================

``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's levels from synthesis (their frozen
flow), the ECO, both hand-offs, then signed off::

    SIGNOFF PASS gvd_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gvd_top_eco: 31 passed; not applicable: antenna, faults, record

The tile's mutant draw on the patched RTL caught every mutant (no survivor listed), with the
``limits`` run that drives every coefficient past both limits. Own checks on the ECO layouts
(``make own-checks-eco``) all passed: floorplan 24 of 24 items (tile) and 36 of 36 (top), SLVT 16.5% and
3.9%, flow reports, flat timing 6 of 6 (tile) and 32 of 32 (top, the ACS loop in all eight tiles),
the four-state reset runs on RTL and netlists with STATUS read known after reset, the scan shift of 8
tile chains of up to 497 flops and 72 top chains of up to 988, and the four proofs on the patched RTL
with their bad inputs failing. The whole target ran in 131.7 minutes and ended with exit 0. Commit
a38ae30 held the ECO tile's record rows, which the run left unchanged, and none yet for the ECO top;
the run wrote those, equal to the working build's, and the top's release run compared with them.
They are committed after the release (``runs/signoff.csv``).

``signoff run --release`` on each ECO configuration in the same clone::

    SIGNOFF PASS gvd_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gvd_top_eco: 32 passed; not applicable: antenna, faults

The tile's release run compared the lock, the record (16 of 16 figures within 2%) and the goals (9
of 9: no cell added, moved or resized, 23 nets rerouted against 250, 50,317 synthesized cells, 39.73
mW, 12,135 um2). The top's compared the lock, the views of record (3 of 3: release 1.1's LEF and
release 1.2's SS and FF models), the frozen netlist, the ECO tile's run (levels), the record (17 of
17) and the goals (6 of 6). It ran beside the clone's own checks and took 79 minutes, most of it the
DRC deck (234 of 1,170 windows, sign-off's own sampling).

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - 1.1
     - 1.2
   * - Tile setup / hold
     - +37.9 / +15.5 ps
     - +37.9 / +12.3 ps
   * - Tile power at TT on the workload
     - 39.71 mW
     - 39.73 mW
   * - Tile wire length
     - 301,199 um
     - 301,617 um
   * - Tile timed endpoints
     - 19,812
     - 19,842
   * - Top setup / hold
     - +75.5 / +9.2 ps
     - +76.2 / +9.2 ps
   * - Top power (est.)
     - 383.3 mW
     - 383.4 mW
   * - ACS loop, flat, each tile (own check)
     - +51.9 ps
     - +51.9 ps
   * - Insertion, skew across (own check)
     - 537.9, 39.1 ps
     - 541.3, 42.5 ps

The tile's hold fell by 3.2 ps; its worst hold path was not traced here. The flow's own report gave +13.2 ps
after the ECO (release 1.1: +15.9 ps).

CI
==

``.ci/run`` on a clean clone of commit a38ae30, empty build folder and empty HOME: 28 of 28 steps
passed, 2,207 s from the first step's start to the last one's end, while the fresh clone's sign-off
ran beside it. A dry run on commit eba05b7 had failed one step (the patched model's tests, whose make
variable expanded before the ECO's source folder was defined); a38ae30 fixed it.
