# Guangxi-VD

Guangxi-VD is the receive decoder of an eight-port short-reach copper PHY. Each port carries the
1000BASE-T four-dimensional eight-state trellis code over PAM5, one 4D symbol (8 data bits) per
1.125 GHz cycle. Each of eight hardened tiles (`gvd_tile`) decodes one port with per-survivor
cancellation of second-postcursor ISI and of far-end crosstalk from the other three pairs, and adapts
its coefficients by sign-sign LMS. The top (`gvd_top`) registers and deskews the samples, buffers the
decoded bytes of each port in a two-clock FIFO on a `fakeregfile_64x64` SRAM, and handles
configuration on a 400 MHz fabric clock. The hard macro is built on ASAP7.

<img src="runs/gvd_top_final.png" width="480" alt="Routed top: two rows of four tiles, the feeder strip on the west edge and the SRAM column on the east edge">

**Status: release 1.2.** Release 1.2 adds STATUS bit 1 of each tile, the clipped flag, which latches
a saturated LMS estimate for bring-up of the adaptation (`doc/interface.rst`, section The clipped flag).
Release 1.1's layout is frozen, so the flag came as a metal-only ECO on release 1.1's routed tile: 15
spare gates and 6 spare flops wired in, 23 existing nets and 21 new ones routed, and no cell added,
moved or resized (plan, section Release 1.2; run record `runs/release_1.2_eco.rst`). The tile keeps its
pins and LEF, and the top its database; only the GDS, the timing views and the tile's netlist change
for chip integration (`doc/integration.rst`). Section Releases gives the commits and verdicts.

**RTL freeze.** The RTL of release 1.1 stays frozen at commit `b0eaa5b` under `rtl/`, together with its
benches, cases, flow, constraints and tools, so that make still builds release 1.1's databases, from
which the ECO starts. Release 1.2's RTL, bench, model and case changes are the patches in `eco/`,
which make applies to a copy under `build/eco/src`. The flag and its ECO plan were reviewed before the
ECO script was fixed (`doc/design_review.rst`, rows E1 to E4).

## Targets and results

Figures come from the sign-off run of the release 1.1 build unless marked (flow) for the flow's own
reports or (own check) for the project's scripts on the same build. Figures that rest on the SRAM's
typical-only model or on the 2 mW assumed for each SRAM are estimates, marked (est.). FEXT_TAPS is 1,
the value nearest the planned tile size (`runs/gvd_tile_synth.rst`).

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C (hold at FF) | 889 ps | setup +37.9 ps, hold +15.5 ps | setup +75.5 ps, hold +9.2 ps (paths through the SRAMs est.) | sign-off (slack) |
| ACS loop slack, each of eight instances | >= 0 | +51.9 ps (own check) | +51.9 ps in all eight (own check) | flat timing (`make flat-timing-top`) |
| Latency, `smp_data` to `dec_symbol` | <= 30 cycles + deskew | 20 cycles in the tile | 24 cycles + deskew, every port and pair | top bench assertion (`tb/gvd_top_tb.sv`, `LATENCY_BOUND`) |
| Clock insertion | <= 650 ps | 232.8 ps (own check) | 537.9 ps across the hierarchy (own check) | flat timing |
| Clock skew | <= 60 ps in a tile, <= 120 ps across | 12.1 ps (own check) | 12.2 ps in each tile, 39.1 ps across (own check) | flat timing |
| Port registers near the mean clock arrival | 44.45 ps (5% of the period) | 6.9 ps | 21.9 ps | sign-off (clocks) |
| Die area (goal from 62% and 66% at 1.3:1) | <= 14,444 um2 tile, <= 133,700 um2 top; release 1.1's outlines 12,136 and 114,240 um2 | 12,135 um2 | 114,239 um2 | sign-off (goals) |
| Outline | block 1.3:1, wider than tall | 88.128 x 137.700 um, the floorplan's shape of the tile (four across and two up give the block's 1.3:1) | 385.344 x 296.460 um, 1.300:1 | floorplan |
| Utilization | 66% tile, 62% top | 66.5% (67.1% with spare cells) | 62.4% (62.9% with spare cells) (own check) | floorplan check |
| Spare cells | about 1% of cell area | 528 cells, 70.7 um2 | 429 cells, 57.4 um2 | floorplan check |
| SLVT share | <= 35% of cells | 16.5% | 3.9% | SLVT check |
| Static IR drop, 2 mW per SRAM | 0.75% tile + 2.25% top | 0.38% VDD, 0.36% VSS | 1.97% VDD, 1.84% VSS (est.) | sign-off (ir) |
| Power at TT on the workload | goal 40.0 mW a tile (release 1.1) | 39.71 mW | 383.3 mW, tiles included (est.) | sign-off (power) |
| Throughput | 8 bits a cycle a port | 8.000 | 8.000 | bench workload |
| Cells | plan 37,000 a tile, 28,000 top; goal 51,000 a tile (release 1.1) | 50,954 | 20,773 of its own | synthesis |
| DRC, LVS | clean | clean | clean | sign-off (decks) |
| Mutants, coverage | 85% / 70% caught, 90% lines and branches | 100% / 100%, 100% / 100% | 93% / 95%, 100% / 100% | sign-off |

## Releases

A release is named by its commit: the checkout holds no tags. Each builds from its own commit with
`make` in a fresh clone, and `make signoff` then signs it off.

| Release | Commit | What changed | `make signoff` (fresh clone) | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | `3df968d` | first release | SIGNOFF PASS, tile 26 and top 29 passed | SIGNOFF PASS, tile 28 and top 31 passed |
| 1.1 | `4973ee1` | tile area and power recovery | SIGNOFF PASS, tile 27 and top 30 passed | SIGNOFF PASS, tile 28 and top 31 passed (lock, record, views of record and goals compared) |
| 1.2 | `a38ae30` | clipped flag in STATUS, by a metal-only ECO on 1.1's tile | SIGNOFF PASS, ECO tile 28 and ECO top 31 passed, own checks passed | SIGNOFF PASS, ECO tile 29 and ECO top 32 passed (lock, record, views of record, frozen and goals compared) |

Release 1.0's records are `runs/closure_signoff.rst` and `runs/release_1.0_signoff.txt`, release 1.1's
`runs/release_1.1_signoff.rst`, and release 1.2's `runs/release_1.2_eco.rst` (the ECO) and
`runs/release_1.2_signoff.rst` (its sign-off). At release 1.2, `make signoff` signs off the ECO at both
levels (`signoff/gvd_tile_eco.toml`, `signoff/gvd_top_eco.toml`), and `make signoff-base` release 1.1's
databases, which the same checkout still builds. Before and after, from the releases' sign-off runs:

| Figure | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| Tile cells, synthesized | 63,784 | 50,954 | 50,954 in the layout; 50,317 from the patched RTL (`files.synth`) |
| Tile cells added, moved, resized by the ECO | | | 0, 0, 0 (15 spare gates and 6 spare flops taken) |
| Tile cell area, in sign-off | 9,382.5 um2 | 7,915.1 um2 | 7,915.1 um2 |
| Tile die, utilization | 14,345 um2, 66.5% | 12,135 um2, 66.5% | 12,135 um2, 66.5% |
| Top die, utilization | 133,355 um2, 62.3% | 114,239 um2, 62.4% | 114,239 um2, 62.4% |
| Tile setup / hold | +23.9 / +15.4 ps | +37.9 / +15.5 ps | +37.9 / +12.3 ps |
| Top setup / hold | +84.4 / +9.5 ps | +75.5 ps / +9.2 ps | +76.2 / +9.2 ps |
| ACS loop, flat | +30.3 ps | +51.9 ps | +51.9 ps |
| Insertion, skew across | 577.8, 38.3 ps | 537.9 ps, 39.1 ps | 541.3 ps, 42.5 ps |
| Power, tile / top | 46.41 / 437.2 mW (est.) | 39.71 / 383.3 mW (est.) | 39.73 / 383.4 mW (est.) |
| Scan chain 5 of a tile | 491 | 491 | 497 |

To build a release, clone the repository, check out the release's commit, and run `make` (everything)
or `make signoff` (everything, then the sign-off command on both levels and the own checks). Releases
1.0 and 1.1 stay buildable from their commits. The views delivered are those of `make handoff`, and at
release 1.2 those of `make eco-handoff`: the top's GDS with the tiles merged, LEF of both levels, SS, TT
and FF Liberty of both levels, both netlists, SPEF of each corner (ASAP7 has one set of extraction
rules, so the three are one extraction), and the SDC of both modes. The top's LEF and its SS and FF
Liberty are committed under `views/` as the views of record (release 1.2's models under
`views/release_1.2`), and `doc/integration.rst` gives the notes for chip integration.

What release 1.2 closed: the clipped flag at both levels, by a metal-only ECO (no cell added, moved or
resized, 23 existing nets rerouted against a bound of 250), its review (rows E1 to E4), and the own
checks and equivalence on the ECO layouts. What stays open is listed under Open items.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `common/` wrappers for SRAM, clock gate and synchronizers |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/` | self-checking benches of both levels (locked by the specification), cases written by `tests/gen_cases.py` from the model, the design review's benches and the proofs |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the implementation flow: Tcl stages and Python floorplan, pin and scan scripts, settings by stage |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks (floorplan and scan, SLVT share, flow reports, flat timing, reset and scan simulations) and the breakdown of cells and power by unit |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items (`pending`) |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | table and records of the runs that decided something, pictures, sign-off excerpts |
| `views/` | the top's views of record (LEF, SS and FF Liberty), written by `make views-of-record` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

`.ci/run` installs make, git, patch, tar and the Python packages of `model/requirements.txt`, then
builds everything in an empty `build/` of a fresh clone. It refuses a `build/` that is already there,
such as a working tree's link to a cache, so that no stage left over from an earlier build can hide a
missing file. `make ci` runs the model's tests, the benches of both levels under the sign-off command
(lock, design, bench, coverage and mutants at both levels), the flow at full size through the ECO stage
and the final views at both levels, the early sign-off check on each placed level, equivalence of each
level's last netlist with the RTL, the project's own floorplan, SLVT and flow-report checks, each
check's bad-input case, the proofs (`make proofs`), the design review's benches (`make review-tests`,
and `make review-bad-inputs`, in which each must fail) and the hand-off GDS check's bad inputs. For
release 1.2 it adds the patched model's tests, the ECO on the routed tile and the top's GDS with it,
the equivalence of the ECO netlist with the patched RTL, lock, design and bench of both ECO
configurations, and the ECO review's benches (`make eco-review-tests`, `make eco-review-bad-inputs`).
Three steps run side by side on at most 8 cores: the top's sign-off bench, the flow's stages one after
another, and the other checks one after another. From an empty build folder on a clean clone of release 1.2's commit `a38ae30` with an empty HOME, CI
passed 28 of 28 steps in 37 minutes (2,207 s from the first step's start to the last one's end), over
the aim of 30 minutes, while the release's fresh-clone sign-off loaded the same machine; the flow's lane
(tile, top and ECO, 1,109 s) and the top's bench (851 s) set it (`runs/release_1.2_signoff.rst`).
Release 1.1's CI passed 22 of 22 in 20 minutes under a lighter load.

`make` builds every level from synthesis to its final database and views under `build/`, release 1.1's
first and then release 1.2's ECO (`make tile-eco`, `make tile-eco-final`, `make top-eco-gds`), and
`make handoff` gathers the hand-off views of both levels under `build/handoff` (GDS with the tiles
merged, LEF, SS, TT and FF Liberty, netlists, SPEF of each corner, SDC of both modes, and a manifest).
`make views-of-record` copies the top's LEF and its SS and FF Liberty into `views/`, and the top's
sign-off proves them equal to the ones just built. `make eco-handoff` gathers release 1.2's views under
`build/eco/handoff`, and `make eco-views-of-record` copies its top SS and FF Liberty into
`views/release_1.2`. `make top-bumps` writes the bump feed points of the
present outline into the top's sign-off configuration. `make signoff` rebuilds everything, runs `make handoff` and `make eco-handoff`, the sign-off command on
the ECO tile (`signoff/gvd_tile_eco.toml`), then on the ECO top (`signoff/gvd_top_eco.toml`), then the
own checks on the ECO layouts (`make own-checks-eco`: floorplan, utilization and spare cells, SLVT
share, flow reports, flat timing with the ACS loops and the clock insertion and skew, the four-state
reset simulations, which also read STATUS after reset, and the scan shift simulations on both levels'
netlists, and the proofs on the patched RTL). `make signoff-base` signs off release 1.1's databases the
same way, with `signoff/gvd_tile.toml`, `signoff/gvd_top.toml` and `make own-checks`. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make tile-breakdown` synthesizes the tile with every module kept, and
`scripts/breakdown.py` gives cells, area, registers and power by unit from a flat netlist.

Tools needed: the four flow tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3 with the packages
of `model/requirements.txt`, and the machine's `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off.

## Open items

Nothing is listed open in `signoff/pending`. These weaknesses are known and written down:

- Release 1.2's ECO took both spare flops of two spare groups, so the farthest register from a free
  spare flop is 30.3 um in the ECO tile (18.2 um in release 1.1). The floorplan check holds the
  floorplan, which is release 1.1's, to 20 um; the next metal-only change near the south edge of the
  tile has fewer flops within reach (run record `runs/release_1.2_eco.rst`).
- The project's own equivalence run of the ECO netlist (`make tile-eco-equiv`) proves it equal to the
  patched RTL only from a core reset; from any power-up state it ends with no answer. Sign-off's
  `equiv` and `rtl` checks prove it without that.
- A fabric reset that discards the answer of a STATUS read can clear the clipped flag without
  reporting it (design review, row E2); a metal-only change cannot make the clear wait for the answer.
- The flow-report check leaves every `spare_*` pin out of its unconstrained-pin count by name, so a
  taken spare flop left without a clock would not show there. The ECO's count fell from 96 to 90, the
  six taken flops, which sign-off's clock checks time.
- CI took 37 minutes at release 1.2's commit, over the aim of 30, with a sign-off running beside it;
  it has not been timed on an idle machine.
- The patched top bench draws simulator warnings on three `foreach` loops; it passes in the simulator
  and in sign-off. At the top, whether a saturation meets a read's access-cycle edge depends on the
  clock phases, so those exact cycles are checked only by the tile bench.
- The flag logic's mutant `lms_edge <= advance` (the fill term dropped) would survive if drawn: no
  estimate saturates during the fill, since the LMS history is all zeros then.
- The register-port proof pairs the flag's registers of its two copies with an assertion that closes
  the induction (`flags_match`); that assertion has no bad input of its own.

- The power goal of 40.0 mW a tile is met by 0.29 mW. The look-ahead (18.3 mW) and the register
  exchange (7.3 mW) switch at every advance by what they compute, and no further change of the RTL or
  the flow was found that lowers them at the same function (run record `runs/gvd_tile_recovery.rst`).
- The locked tile bench compares outputs only while they are valid and does not see a coefficient
  that adapts the wrong way while the decisions stay right. On copies of the RTL with a fault of the
  kind that the two reviews of release 1.1 named (rows L1, L3 to L7 of `doc/design_review.rst`) it
  passes all nine runs, and the design review's benches, which CI runs, fail on each. The sign-off's
  mutant draw at the tile catches 30 of 30.
- The top's mutant check catches 28 of 30 and 19 of 20. Its three survivors change no output of the
  top, which `make proofs` shows (a prefix node of the compare adder that the sign never uses, the
  partial sum's loaded flag held set, and the register port's status loaded between responses). The
  zero-copy part of the partial-sum proof runs by PDR, since k-induction did not finish.
- Global routing of the top leaves 254 gcell edges over capacity by up to 8 tracks at the west end of
  the channel between the tile rows, where the spare groups are held; the router finishes with no
  violation.
- The ACS loop's slack rose from +30.3 to +51.9 ps. The trace puts it down to the mapping and
  placement of the loop's path; no run without synthesis for area or without the tile's setup margin
  shows which of the two did it.
- Sign-off's deck ran on 36 of the tile's 126 windows and 234 of the top's 1,170 (its own sampling),
  and 229,344 markers of the top lie in rules that stock blocks break too, which it does not judge.
- Paths into and out of the SRAMs, the top's power and its IR drop rest on the SRAM's typical-only
  model and on 2 mW assumed for each SRAM, so they are estimates.

Sizes differ from the first plan: a tile is 50,954 cells at one FEXT tap (the plan's 37,000 left out
the look-ahead of the lag-2 symbol; release 1.0 had 63,784) and the top has 20,773 cells of its own.
The specification (`doc/plan.rst`) gives the measured figures, and the design review
(`doc/design_review.rst`) says which test or run covers each finding.
