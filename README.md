# Guangxi-VD

Guangxi-VD is the receive decoder of an eight-port short-reach copper PHY. Each port carries the
1000BASE-T four-dimensional eight-state trellis code over PAM5, one 4D symbol (8 data bits) per
1.125 GHz cycle. Each of eight hardened tiles (`gvd_tile`) decodes one port with per-survivor
cancellation of second-postcursor ISI and of far-end crosstalk from the other three pairs, and adapts
its coefficients by sign-sign LMS. The top (`gvd_top`) registers and deskews the samples, buffers the
decoded bytes of each port in a two-clock FIFO on a `fakeregfile_64x64` SRAM, and handles
configuration on a 400 MHz fabric clock. The hard macro is built on ASAP7.

<img src="runs/gvd_top_final.png" width="480" alt="Routed top: two rows of four tiles, the feeder strip on the west edge and the SRAM column on the east edge">

**Status: signed off at both levels.** The tile and the top each give SIGNOFF PASS in a whole run of
the sign-off command, in both modes (`func` and `shift`), on the build of commit `f9219a0`
(`runs/gvd_tile_signoff.txt`, `runs/gvd_top_signoff.txt`, `runs/signoff.csv`), and the project's
own checks and proofs pass on that build. Each mutant that survived the benches is answered by a
better test or a proof that it changes no output (Open items).

**RTL freeze.** The RTL is frozen at commit `995a23a`, the last commit that changed `rtl/`. From
here on an RTL change needs a reason from a report, a review finding or a failing test, and coverage
runs in CI at both levels. The specification (`doc/plan.rst`, section RTL freeze) gives the measured
areas and the outlines that 66% and 62% give at 1.3:1: a tile of 9,345.1 um2 of cells (9,289.7 um2 in
sign-off), the top's own 5,190.3 um2, SRAMs 8 x 229.3 um2, a tile core of 14,159 um2 and a top core of
131,974 um2 (414.2 x 318.6 um at 1.3:1). The built die is 419.904 x 322.920 um.

## Targets and results

Figures come from the whole sign-off runs of both levels on the build of commit `f9219a0`, unless
marked (flow) for the flow's own report or (own check) for the project's scripts on the same build.
FEXT_TAPS is 1, the value of the sizing parameter nearest the planned tile size
(`runs/gvd_tile_synth.rst`).

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C (hold at FF) | 889 ps | setup +31.7 ps, hold +15.4 ps | setup +71.3 ps, hold +9.9 ps | sign-off (slack) |
| ACS loop slack, each of eight instances | >= 0 | +43.0 ps | +43.0 ps in all eight (own check) | flat timing (`make flat-timing-top`) |
| Clock insertion | <= 650 ps | 229.3 ps (own check) | 545.2 ps across the hierarchy (own check) | flat timing |
| Clock skew | <= 60 ps in a tile, <= 120 ps across | 9.5 ps (own check) | 9.5 ps in each tile, 21.2 ps across (own check) | flat timing |
| Port registers near the mean clock arrival | 44.45 ps (5% of the period) | 8.1 ps | 11.4 ps | sign-off (clocks) |
| Utilization | 66% tile, 62% top | 66.6% | 61.1% (own check) | floorplan check |
| Outline | 1.3:1, wider than tall | 96.768 x 147.960 um | 419.904 x 322.920 um, 1.300:1 | floorplan |
| SLVT share | <= 35% of cells | 20.9% | 3.6% | SLVT check |
| Static IR drop, 2 mW per SRAM | 0.75% tile + 2.25% top | 0.35% | 1.91% VDD, 1.80% VSS | sign-off (ir) |
| Power at TT on the workload | | 45.95 mW | 433.4 mW, tiles included | sign-off (power) |
| Throughput | 8 bits a cycle a port | 8.000 | 8.000 | bench workload |
| Cells | plan 37,000 a tile, 28,000 top | 63,784 | 20,718 of its own | synthesis |
| DRC, LVS | clean | clean | clean | sign-off (decks) |
| Mutants, coverage | 85% / 70% caught, 90% lines and branches | 100% / 95%, 100% / 100% | 90% / 95%, 100% / 100% | sign-off |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `common/` wrappers for SRAM, clock gate and synchronizers |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/` | self-checking benches of both levels, cases written by `tests/gen_cases.py` from the model |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the implementation flow: Tcl stages and Python floorplan, pin and scan scripts, settings by stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks: floorplan and scan, SLVT share, flow reports, flat timing, reset and scan simulations |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items (`pending`) |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | table and records of the runs that decided something, pictures, sign-off excerpts |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the benches of both levels under the sign-off command (lock, design,
bench and coverage at both levels, and mutants at the tile), the flow at full size through detailed
routing at both levels, the early sign-off check on each placed level, equivalence of each level's
last netlist with the RTL, the project's own floorplan, SLVT and flow-report checks, each check's
bad-input case, and the proofs (`make proofs`). `make` builds every level from synthesis to its
hand-off views (GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, SDC) under `build/`. `make signoff`
rebuilds everything and runs the sign-off command on the tile, then the top, then the own checks
(`make own-checks`: floorplan and utilization, SLVT share, flow reports, flat timing with the ACS
loops and the clock insertion and skew, the four-state reset simulations and the scan shift
simulations on both levels' netlists, and the proof).

Tools needed: the four flow tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3 with the packages
of `model/requirements.txt`, and the machine's `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off.

## Open items

- The top's mutant check catches 27 of 30 and 19 of 20. Its four survivors change no output of the top,
  which `make proofs` shows by k-induction (a prefix node of the compare adder that the sign never
  uses, the partial sum's gate held open or its loaded flag held set, and the register port's status
  loaded between responses, which the agent never reads then). The fifth, a carry of an estimate
  adder, is now caught by the top workload. The register port mutant does show at the tile's own
  pins, and the tile bench's regmap run catches it there (a scratch run on a hand-mutated copy, not a
  sign-off draw). The tile's survivor 107 is proved unobservable by `make proof-lms-reset`.
- The top's mutant run is not part of CI (`make ci MUTANTS=1` adds it), because each mutant repeats a
  bench of several minutes. It runs in every whole sign-off.
- The top's floorplan (one SRAM column) departs from the fix of review row R2 (two columns), and this
  change has not been through a review of the kind in `doc/design_review.rst`.
- Sign-off's deck ran on 36 of the tile's 150 windows and 278 of the top's 1,386 (its own sampling),
  and 264,722 markers of the top lie in 14 rules that stock blocks break too, which it does not judge.

Sizes differ from the first plan: a tile is 63,784 cells at one FEXT tap (the plan's 37,000 left out
the look-ahead of the lag-2 symbol) and the top has 20,718 cells of its own. The specification
(`doc/plan.rst`) gives the measured figures, and the design review (`doc/design_review.rst`) says
which test or run covers each finding.
