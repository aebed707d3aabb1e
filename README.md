# Guangxi-VD

Guangxi-VD is the receive decoder of an eight-port short-reach copper PHY. Each port carries the
1000BASE-T four-dimensional eight-state trellis code over PAM5, one 4D symbol (8 data bits) per
1.125 GHz cycle. Each of eight hardened tiles (`gvd_tile`) decodes one port with per-survivor
cancellation of second-postcursor ISI and of far-end crosstalk from the other three pairs, and adapts
its coefficients by sign-sign LMS. The top (`gvd_top`) registers and deskews the samples, buffers the
decoded bytes of each port in a two-clock FIFO on a `fakeregfile_64x64` SRAM, and handles
configuration on a 400 MHz fabric clock. The hard macro is built on ASAP7.

<img src="runs/gvd_top_final.png" width="480" alt="Routed top: two rows of four tiles, the feeder strip on the west edge and the SRAM column on the east edge">

**Status: signed off at both levels.** From a fresh clone of commit `3df968d` with an empty build
folder, `make signoff` gives SIGNOFF PASS at the tile and at the top, in both modes (`func` and
`shift`), with the die-area goals of both levels, and every own check and proof passes (run record
`runs/closure_signoff.rst`, figures in `runs/signoff.csv`). Nothing is listed open in
`signoff/pending`. The figures below come from that run unless marked otherwise.

**RTL freeze.** The RTL is frozen at commit `995a23a`, the last commit that changed `rtl/`. An RTL
change needs a reason from a report, a review finding or a failing test. The review of the design
as built found none (`doc/design_review.rst`, rows R13 to R16).

## Targets and results

Figures marked (flow) come from the flow's own reports and (own check) from the project's scripts,
on the same build. Figures that rest on the SRAM's typical-only model or on the 2 mW assumed for
each SRAM are estimates, marked (est.). FEXT_TAPS is 1, the value nearest the planned tile size
(`runs/gvd_tile_synth.rst`).

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C (hold at FF) | 889 ps | setup +23.9 ps, hold +15.4 ps | setup +84.4 ps, hold +9.5 ps (paths through the SRAMs est.) | sign-off (slack) |
| ACS loop slack, each of eight instances | >= 0 | +30.3 ps (own check) | +30.3 ps in all eight (own check) | flat timing (`make flat-timing-top`) |
| Latency, `smp_data` to `dec_symbol` | <= 30 cycles + deskew | 20 cycles in the tile | 24 cycles + deskew, every port and pair | top bench assertion (`tb/gvd_top_tb.sv`, `LATENCY_BOUND`) |
| Clock insertion | <= 650 ps | 227.3 ps (own check) | 577.8 ps across the hierarchy (own check) | flat timing |
| Clock skew | <= 60 ps in a tile, <= 120 ps across | 14.2 ps (own check) | 14.2 ps in each tile, 38.3 ps across (own check) | flat timing |
| Port registers near the mean clock arrival | 44.45 ps (5% of the period) | 8.1 ps | 20.8 ps | sign-off (clocks) |
| Die area (goal from 62% and 66% at 1.3:1) | <= 14,444 um2 tile, <= 133,700 um2 top | 14,345 um2 | 133,355 um2 | sign-off (goals) |
| Outline | block 1.3:1, wider than tall | 95.904 x 149.580 um, the floorplan's shape of the tile (four across and two up give the block's 1.3:1) | 416.448 x 320.220 um, 1.300:1 | floorplan |
| Utilization | 66% tile, 62% top | 66.5% (67.1% with spare cells) | 62.3% (62.9% with spare cells) (own check) | floorplan check |
| Spare cells | about 1% of cell area | 693 cells, 92.8 um2 | 440 cells, 58.9 um2 | floorplan check |
| SLVT share | <= 35% of cells | 21.6% | 2.4% | SLVT check |
| Static IR drop, 2 mW per SRAM | 0.75% tile + 2.25% top | 0.36% VDD, 0.40% VSS | 1.89% VDD, 1.89% VSS (est.) | sign-off (ir) |
| Power at TT on the workload | | 46.41 mW | 437.2 mW, tiles included (est.) | sign-off (power) |
| Throughput | 8 bits a cycle a port | 8.000 | 8.000 | bench workload |
| Cells | plan 37,000 a tile, 28,000 top | 63,784 | 20,697 of its own | synthesis |
| DRC, LVS | clean | clean | clean | sign-off (decks) |
| Mutants, coverage | 85% / 70% caught, 90% lines and branches | 100% / 95%, 100% / 100% | 90% / 95%, 100% / 100% | sign-off |

## Release 1.0

Release 1.0 is commit `3df968d`, tagged `v1.0`. In a fresh clone of it with an empty build folder,
`make signoff` and then `signoff run --release` on each level gave these verdicts
(`runs/closure_signoff.rst`, `runs/release_1.0_signoff.txt`):

| Level | `make signoff` | Release run |
|---|---|---|
| `gvd_tile` | SIGNOFF PASS, 26 passed | SIGNOFF PASS, 28 passed (lock and record compared) |
| `gvd_top` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed (lock, record, views of record compared) |

Every figure in the table above was compared with those runs and equals them. The views delivered
are those of `make handoff`: the top's GDS with the tiles merged, LEF of both levels, SS, TT and FF
Liberty of both levels, both netlists, SPEF of each corner (ASAP7 has one set of extraction rules, so
the three are one extraction), and the SDC of both modes. The top's LEF and its SS and FF Liberty are
committed under `views/` as the views of record. `doc/integration.rst` gives the notes for chip
integration. Later commits change only CI, the own checks' scripts, documents and pictures.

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

`.ci/run` installs make, git and the Python packages of `model/requirements.txt`, then builds
everything in an empty `build/` of a fresh clone. It refuses a `build/` that is already there, such as
a working tree's link to a cache, so that no stage left over from an earlier build can hide a missing
file. `make ci` runs the model's tests, the benches of both levels under the sign-off command (lock,
design, bench, coverage and mutants at both levels), the flow at full size through the ECO stage and
the final views at both levels, the early sign-off check on each placed level, equivalence of each
level's last netlist with the RTL, the project's own floorplan, SLVT and flow-report checks, each
check's bad-input case, the proofs (`make proofs`), the design review's benches (`make review-tests`,
and `make review-bad-inputs`, in which each must fail) and the hand-off GDS check's bad inputs. Three
steps run side by side on at most 8 cores: the top's sign-off bench, the flow's stages one after
another, and the other checks one after another. A run from an empty build folder on a clean clone
of commit `8d21ce7` took 23 minutes (1,389 s, 22 of 22 steps passed) while a sign-off run also
loaded the machine, within the aim of 30 minutes. The longest step is the top's bench with its
coverage and mutant checks (1,385 s), most of which goes into building the mutated designs and the
proofs that the sign-off command tries on each. The flow reaches both levels' final views in 11
minutes.

`make` builds every level from synthesis to its final database and views under `build/`, and
`make handoff` gathers the hand-off views of both levels under `build/handoff` (GDS with the tiles
merged, LEF, SS, TT and FF Liberty, netlists, SPEF of each corner, SDC of both modes, and a manifest).
The top's LEF and its SS and FF Liberty are also committed under `views/` as the views of record, and
the top's sign-off proves them equal to the ones just built. `make signoff` rebuilds everything, runs
`make handoff`, the sign-off command on the tile, then on the top, then the own checks
(`make own-checks`: floorplan, utilization and spare cells, SLVT share, flow reports, flat timing with
the ACS loops and the clock insertion and skew, the four-state reset simulations and the scan shift
simulations on both levels' netlists, and the proofs). `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Tools needed: the four flow tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3 with the packages
of `model/requirements.txt`, and the machine's `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off.

## Open items

Nothing is listed open in `signoff/pending`. These weaknesses are known and written down:

- The top's mutant check catches 27 of 30 and 19 of 20. Its four survivors change no output of the top,
  which `make proofs` shows by k-induction (a prefix node of the compare adder that the sign never
  uses, the partial sum's gate held open or its loaded flag held set, and the register port's status
  loaded between responses, which the agent never reads then). The register port mutant does show at
  the tile's own pins, and the tile bench's regmap run catches it there (a scratch run on a
  hand-mutated copy, not a sign-off draw). The tile's survivor 107 is proved unobservable by
  `make proof-lms-reset`.
- Sign-off's deck ran on 36 of the tile's 150 windows and 278 of the top's 1,386 (its own sampling),
  and 264,555 markers of the top lie in rules that stock blocks break too, which it does not judge.
- The review of the design as built covered the RTL and the documents. The layout side of the
  one-column floorplan (review row R2) is judged by the top's sign-off, not by a review.
- Paths into and out of the SRAMs, the top's power and its IR drop rest on the SRAM's typical-only
  model and on 2 mW assumed for each SRAM, so they are estimates.

Sizes differ from the first plan: a tile is 63,784 cells at one FEXT tap (the plan's 37,000 left out
the look-ahead of the lag-2 symbol) and the top has 20,697 cells of its own. The specification
(`doc/plan.rst`) gives the measured figures, and the design review (`doc/design_review.rst`) says
which test or run covers each finding.
