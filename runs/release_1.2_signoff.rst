=======================
Release 1.2 sign-off
=======================

Release 1.2 is signed off from a fresh clone of its commit beside the lock, with an empty build
folder: ``make signoff SIGNOFF_ARGS=--record`` (release 1.1's databases, the ECO, the hand-off views,
the sign-off command on the ECO tile and the ECO top, and the own checks on the ECO layouts), then
``signoff run --release`` on each ECO configuration. The working build's runs that came first are
below, and the fresh clone's verdicts follow once its runs end.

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
