# Guangxi-VD

Guangxi-VD is the receive decoder of an eight-port short-reach copper PHY. Each port carries the
1000BASE-T four-dimensional eight-state trellis code over PAM5, one 4D symbol (8 data bits) per
1.25 GHz cycle. Each of eight hardened tiles (`gvd_tile`) decodes one port with per-survivor
cancellation of second-postcursor ISI and of far-end crosstalk from the other three pairs, and adapts
its coefficients by sign-sign LMS. The top (`gvd_top`) registers and deskews the samples, buffers the
decoded bytes of each port in a two-clock FIFO of 128 words on a `fakeregfile_128x64` SRAM (64 words
on a `fakeregfile_64x64` up to release 2.0), and handles
configuration on a 400 MHz fabric clock. The hard macro is built on ASAP7.

<img src="runs/gvd_top_final.png" width="480" alt="Routed top: two rows of four tiles, the feeder strip on the west edge and the SRAM column on the east edge">

**Status: release 2.1, the deep-FIFO derivative of release 2.0, built and not yet released.** Each
port's receive FIFO holds 128 words on a `fakeregfile_128x64` (129 words kept with `dat_ready` held
low from empty), and everything else at the ports is release 2.0's. The tile is release 2.0's, with
its netlist and DEF equal by checksum, and the top keeps release 2.0's outline, pins and bumps
(plan, section Release 2.1, the deep FIFO; run record `runs/release_2.1_layout.rst`). The derivative's
plan, interface and top RTL were reviewed before its sign-off (design review, rows D1 to D5). On the
working build the top's own checks all pass, the drop-in check holds the built abstract to release
2.0's view of record, and `signoff run signoff/gvd_top.toml --record` on that build gave SIGNOFF
PASS (30 passed; setup +60.9 ps, hold +10.0 ps; `runs/release_2.1_top_signoff.txt`), which wrote the
top's rows of `runs/signoff.csv`. The release's fresh-clone `make signoff` and `signoff run
--release` have not been run, so release 2.1 is not signed off; its open items are listed under Open
items. The figures in the targets table below are release 2.0's.

**Release 2.0, the 1.25 GHz grade, released at commit `c1e2dd9`.** The grade runs `clk_core` at
800 ps (1.25 GHz) at SS, 0.63 V, 100 C, so that each port decodes 10 Gb/s, and every port is to
behave as in release 1.2 in every cycle of the functional mode, the clipped flag of STATUS bit 1
included (`doc/interface.rst`). The RTL is release 1.2's with the flag written in, and the grade
changes only the implementation. Synthesis and repair work against 800 ps, the routed tile gives its
spare slack back as slower Vt, both levels have a new floorplan, and the top has a finer bump array
(plan, section The 1.25 GHz grade; run records `runs/release_2.0_trace.rst` and
`runs/release_2.0_closure.rst`). The plan was reviewed before the grade's sign-off
(`doc/design_review.rst`, rows S3 to S5). The first build failed the design review's reset-stress benches at the grade's
clock ratio (row S6); the reset controller and the FIFO's write side were changed (commit `a312d30`,
reviewed again, rows S6 and S7), and the top was built again on the same tile. At commit
`c1e2dd9`, from a fresh clone with an empty build folder, `make signoff SIGNOFF_ARGS=--record` gave
SIGNOFF PASS at both levels with every own check passing, `signoff run --release` gave SIGNOFF PASS
on each configuration, and CI passed in 27.4 minutes on an idle machine (`runs/release_2.0_signoff.rst`). Chip integration will take again the clock, the
timing views, the outline, the pins and the bump map (`doc/integration.rst`).

**RTL freeze.** The grade's RTL froze with its first full pass at both levels (commit `5f22d52`), on
which the flow met 800 ps at both levels without a change of the RTL. One change followed, for a failing test: the reset
scheme of the top's reset controller and FIFO write sides (commit `a312d30`, design review row S6);
the tile's RTL is unchanged since the freeze. Releases 1.0 to 1.2 build from
their own commits.

## Targets and results

Figures come from the sign-off run named in the last column, in release 2.0's `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit `c1e2dd9` (`runs/release_2.0_signoff.rst`),
unless marked (flow) for the flow's own reports or (own check) for the project's scripts on the same
build. Figures that rest on the SRAM's typical-only model or on the 2 mW assumed for each SRAM are
estimates, marked (est.). FEXT_TAPS is 1, the value nearest the planned tile size
(`runs/gvd_tile_synth.rst`).

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C (hold at FF) | 800 ps (release 2.0) | setup +10.9 ps, hold +15.4 ps | setup +47.9 ps, hold +5.6 ps (paths through the SRAMs est.) | sign-off (slack) |
| ACS loop slack, each of eight instances | >= 0 | +7.0 ps (own check) | +7.0 to +7.1 ps in all eight (own check) | flat timing (`make flat-timing-top`) |
| Latency, `smp_data` to `dec_symbol` | <= 30 cycles + deskew | 20 cycles in the tile | 24 cycles + deskew, every port and pair | top bench assertion (`tb/gvd_top_tb.sv`, `LATENCY_BOUND`) |
| Clock insertion | <= 650 ps | 234.4 ps (own check) | 591.0 ps across the hierarchy (own check) | flat timing |
| Clock skew | <= 60 ps in a tile, <= 120 ps across | 22.9 ps (sign-off) | 59.6 ps across (own check) | sign-off (clocks), flat timing |
| Port registers near the mean clock arrival | 40 ps (5% of the period) | 16.5 ps | 18.5 ps (`clk_core`), 5.2 ps (`clk_fabric`, limit 125 ps) | sign-off (clocks) |
| Die area | <= 14,444 um2 tile, <= 133,700 um2 top; the grade's goals 12,740 and 119,950 um2 | 12,616 um2 | 119,698 um2 | sign-off (goals) |
| Outline | block 1.3:1, wider than tall | 89.856 x 140.400 um, the floorplan's shape of the tile (four across and two up give the block's 1.3:1) | 394.416 x 303.480 um, 1.300:1 | floorplan |
| Utilization | 66% tile, 62% top | 67.9% (68.4% with spare cells) | 62.8% (63.3% with spare cells) (own check) | floorplan check |
| Spare cells | about 1% of cell area | 528 cells, 70.7 um2; every register within 16.6 um of a spare flop | 451 cells, 60.4 um2; every register within 38.3 um (limit 40) | floorplan check |
| SLVT share | <= 35% of cells | 17.7% | 2.7% of its own placed cells | SLVT check |
| Static IR drop, 2 mW per SRAM | 0.75% tile + 2.25% top | 0.42% VDD, 0.43% VSS | 1.59% VDD, 1.73% VSS (est.) | sign-off (ir) |
| Power at TT on the workload | goal 46.0 mW a tile (the grade) | 45.77 mW | 436.1 mW with the eight tiles and 2 mW a SRAM (est.) | sign-off (power) |
| Throughput | 8 bits a cycle a port | 8.000 | 8.000 | bench workload |
| Cells | plan 37,000 a tile, 28,000 top | 53,689 | 20,732 of its own | synthesis |
| DRC, LVS | clean | clean | clean | sign-off (decks) |
| Mutants, coverage | 85% / 70% caught, 90% lines and branches | 100% / 100%, coverage passed | mutants and coverage passed | sign-off |

## Releases

A release is named by its commit: the checkout holds no tags. Each builds from its own commit with
`make` in a fresh clone, and `make signoff` then signs it off.

| Release | Commit | Clock | What changed | `make signoff` (fresh clone) | `signoff run --release` |
|---|---|---|---|---|---|
| 1.0 | `3df968d` | 889 ps | first release | SIGNOFF PASS, tile 26 and top 29 passed | SIGNOFF PASS, tile 28 and top 31 passed |
| 1.1 | `4973ee1` | 889 ps | tile area and power recovery | SIGNOFF PASS, tile 27 and top 30 passed | SIGNOFF PASS, tile 28 and top 31 passed (lock, record, views of record and goals compared) |
| 1.2 | `a38ae30` | 889 ps | clipped flag in STATUS, by a metal-only ECO on 1.1's tile | SIGNOFF PASS, ECO tile 28 and ECO top 31 passed, own checks passed | SIGNOFF PASS, ECO tile 29 and ECO top 32 passed (lock, record, views of record, frozen and goals compared) |
| 2.0 | `c1e2dd9` | 800 ps | the 1.25 GHz grade: release 1.2's function implemented again at 800 ps, and a reset scheme whose order holds at any ratio of the clocks | SIGNOFF PASS, tile 27 and top 30 passed, own checks passed | SIGNOFF PASS, tile 28 and top 31 passed (lock, record, views of record and goals compared) |
| 2.1 | not released | 800 ps | the deep-FIFO derivative: 128-word FIFO on `fakeregfile_128x64`, release 2.0's tile, outline, pins and bumps | not run; the working build's top: SIGNOFF PASS with `--record`, 30 passed | not run |

Release 1.0's records are `runs/closure_signoff.rst` and `runs/release_1.0_signoff.txt`, release 1.1's
`runs/release_1.1_signoff.rst`, release 1.2's `runs/release_1.2_eco.rst` and
`runs/release_1.2_signoff.rst`, and release 2.0's `runs/release_2.0_trace.rst`,
`runs/release_2.0_closure.rst` and `runs/release_2.0_signoff.rst`. Release 1.2 was built by make as
release 1.1's databases followed by the ECO, and `make signoff` at its commit signs off the ECO;
releases 1.0 and 1.1 sign off their own databases. Before and after, from the releases' sign-off runs:

| Figure | 1.0 | 1.1 | 1.2 | 2.0 |
|---|---|---|---|---|
| Core clock | 889 ps | 889 ps | 889 ps | 800 ps |
| Tile cells, synthesized | 63,784 | 50,954 | 50,954 in the layout | 53,689 |
| Tile cell area, in sign-off | 9,382.5 um2 | 7,915.1 um2 | 7,915.1 um2 | 8,398.3 um2 |
| Tile die, utilization | 14,345 um2, 66.5% | 12,135 um2, 66.5% | 12,135 um2, 66.5% | 12,616 um2, 67.9% |
| Top die, utilization | 133,355 um2, 62.3% | 114,239 um2, 62.4% | 114,239 um2, 62.4% | 119,698 um2, 62.8% |
| Tile setup / hold | +23.9 / +15.4 ps | +37.9 / +15.5 ps | +37.9 / +12.3 ps | +10.9 / +15.4 ps |
| Top setup / hold | +84.4 / +9.5 ps | +75.5 ps / +9.2 ps | +76.2 / +9.2 ps | +47.9 / +5.6 ps |
| ACS loop, flat | +30.3 ps | +51.9 ps | +51.9 ps | +7.0 ps |
| Insertion, skew across | 577.8, 38.3 ps | 537.9 ps, 39.1 ps | 541.3 ps, 42.5 ps | 591.0 ps, 59.6 ps |
| Tile SLVT share | | 16.5% | 16.5% | 17.7% |
| Power, tile / top | 46.41 / 437.2 mW (est.) | 39.71 / 383.3 mW (est.) | 39.73 / 383.4 mW (est.) | 45.77 / 436.1 mW (est.) |
| Energy a decoded bit, tile | 5.16 pJ | 4.41 pJ | 4.41 pJ | 4.58 pJ |
| IR drop, tile / top (VDD) | 0.36% / 1.89% | 0.38% / 1.97% | 0.38% / 1.97% | 0.42% / 1.59% (est.) |
| Scan chains of a tile | | 490 or 491 | 490 to 497 (chain 5) | 491 or 492 |

To build a release, clone the repository, check out the release's commit, and run `make` (everything)
or `make signoff` (everything, then the sign-off command on both levels and the own checks). The views
delivered are those of `make handoff`: the top's GDS with the tiles merged, LEF of both levels, SS, TT
and FF Liberty of both levels, both netlists, SPEF of each corner (ASAP7 has one set of extraction
rules, so the three are one extraction), and the SDC of both modes. The top's LEF and its SS and FF
Liberty are committed under `views/` as the views of record, and `doc/integration.rst` gives the notes
for chip integration.

What release 2.0 closed and what stays open is listed under Open items.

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

`.ci/run` installs make and git and the Python packages of `model/requirements.txt`, then builds
everything in an empty `build/` of a fresh clone. It refuses a `build/` that is already there, such as
a working tree's link to a cache, so that no stage left over from an earlier build can hide a missing
file. `make ci` runs the model's tests, the benches of both levels under the sign-off command (lock,
design, bench, coverage and mutants at both levels), the flow at full size through routing, the repair
on the routed database and the final views at both levels, the early sign-off check on each placed
level, equivalence of each level's last netlist with the RTL, the project's own floorplan, SLVT and flow-report checks, each
check's bad-input cases, the proofs (`make proofs`), the design review's benches (`make review-tests`,
and `make review-bad-inputs`, in which each must fail) and the hand-off GDS check's bad inputs. Five
lanes run side by side on the machine's 15 cores: the top's sign-off bench, the flow's stages, the
checks that need no layout, the tile's checks and the top's checks. On a clean clone of commit c1e2dd9 (release 2.0's sources), with an empty
build folder and an empty HOME, on the machine with nothing else running, `.ci/run` took 1,641 s
(27.4 min) from its start to its end, package checks included; its 22 steps all passed and ran for
1,634 s from the first start to the last end. The longest chain is the flow's stages at both levels
(1,244 s) followed by the top's checks; the top's sign-off bench beside them took 1,120 s.

`make` builds every level from synthesis to its final database and views under `build/`, and `make
handoff` gathers the hand-off views of both levels under `build/handoff` (GDS with the tiles merged,
LEF, SS, TT and FF Liberty, netlists, SPEF of each corner, SDC of both modes, and a manifest). `make
views-of-record` copies the top's LEF and its SS and FF Liberty into `views/`, and the top's sign-off
proves them equal to the ones just built. `make top-bumps` writes the bump feed points of the present
outline into the top's sign-off configuration. `make signoff` rebuilds everything, runs `make
handoff`, the sign-off command on the tile (`signoff/gvd_tile.toml`), then on the top
(`signoff/gvd_top.toml`), then the own checks (`make own-checks`: floorplan, utilization and spare
cells, SLVT share, flow reports, flat timing with the ACS loops, the clock insertion and skew and the
tile outputs' budget outside the tile, the four-state reset simulations, which also read STATUS after
reset, the scan shift simulations on both levels' netlists, and the proofs). `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make tile-breakdown` synthesizes the tile with
every module kept, and `scripts/breakdown.py` gives cells, area, registers and power by unit from a
flat netlist. `scripts/slack_classes.py` gives the worst slack by class of endpoint from a sign-off
run's timing folder.

Tools needed: the four flow tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3 with the packages
of `model/requirements.txt`, and the machine's `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off.

## Open items

Release 2.0 closed the grade's targets at both levels at 800 ps: SIGNOFF PASS in both modes at every
corner, the ACS loop at +7.0 ps or more in all eight instances, the grade's goals (tile 45.77 mW
against 46.0, dies of 12,616 and 119,698 um2, 8 bits a cycle), every own check, and CI within 30
minutes from empty. `signoff/pending` lists nothing. The design review's reset-stress benches, which
failed at 800 ps on the grade's first build, pass on the changed reset scheme (design review, rows S6
and S7).

Release 2.1 is open:

- The release runs have not been made: a fresh-clone `make signoff SIGNOFF_ARGS=--record`, then
  `signoff run --release` on each configuration, and CI at the release commit. CI passed on the
  derivative's sources (commit 72f8cb6, a clean clone from empty): 23 of 23 steps in 1,250 s
  (`runs/release_2.1_ci.txt`).
- The top starts detailed routing with 7 gcell edges one track over the adjusted capacity, all with
  free tracks, in one column of the north strip over tile 4's sample pins, where one of the strip's
  M5 straps drops its vias onto every rail; the router ends with no violation. The changes tried
  (more passes, region reserves, straps on M3, a density limit over the pin fields) are in
  `runs/release_2.1_layout.rst`; none cleared them.
- The top's trees were traced and kept as built: the east columns' tiles see the edge about 18 ps
  before the west columns' after routing. Balancing them on the routed wires cut that to 8 ps but
  added 32 ps of insertion and cost 13 ps of setup, and was not taken into the flow.
- Spare cells reach every register of the top within 39.2 um, against the floorplan check's 40 um.
- Handoff views of the derivative were built (`make handoff`) and the top's SS and FF Liberty of
  record were written again; the integration notes give the new depth in their section Release 2.1.
- The top bench checks the configuration stream's reset edges more loosely than the interface
  document (section Resets) states them: it requires `cfg_in_ready` low after a fabric reset only up
  to F2 (the interface: low up to and including F5, high at F6), and it accepts a reset error for a
  request that moves up to 8 `clk_fabric` edges after a core release (the interface: up to two
  `clk_fabric` cycles after E3). A probe on a scratch copy of the bench, not committed, held
  `cfg_in_ready` low to F5 and narrowed the window to 3 edges: the `fabric_reset`, `core_reset` and
  `workload` runs passed; held to F6, each failed with `cfg_in_ready` high at F6.

Release 2.0's weaknesses, known and written down:

- The grade's top starts detailed routing with 7 gcell edges one track over the adjusted
  capacity (each with free tracks; release 1.1 left 254), against none that the plan asked for. They
  lie where the feeders' buses turn into the outer strips and in the rows of registers beside the
  tiles' pins. Strips taller than 8.64 um cleared more of them but made a die over its goal
  (`runs/release_2.0_closure.rst`); the router finishes with no violation.
- The tile's power meets its goal of 46.0 mW by 0.23 mW (45.77 mW in release 2.0's sign-off), after the routed tile gave its spare slack
  back as slower Vt. Pricing power more strongly in placement and repair made it worse, and a price
  on power in synthesis made the tile too large for its die goal.
- The die goals leave little room: the top at 119,698 um2 against 119,950, one row pair under it, and
  the tile at 12,616 um2 against 12,740. A tile a row taller would put the top over its goal.
- The flat timing's tile-output check (design review, row S3) measures the top's need outside each
  tile from its timing at the slow corner with the mean late clock arrival of each instance; it does
  not read the clock's early arrival and reconvergence credit that the tile's own timing uses, which
  makes it about 18 ps pessimistic on the first build (a rough figure).
- CI takes 27.4 minutes on an idle machine, within the aim of 30, with 2.6 minutes to spare; the
  flow's stages at both levels and the top's checks after them set its length.
- The patched top bench of release 1.2, now the locked top bench, draws simulator warnings on three
  `foreach` loops; it passes in the simulator and in sign-off. At the top, whether a saturation meets a
  read's access-cycle edge depends on the clock phases, so those exact cycles are checked only by the
  tile bench.
- The flag logic's mutant `lms_edge <= advance` (the fill term dropped) would survive if drawn: no
  estimate saturates during the fill, since the LMS history is all zeros then.
- The register-port proof pairs the flag's registers of its two copies with an assertion that closes
  the induction (`flags_match`); that assertion has no bad input of its own.
- A fabric reset that discards the answer of a STATUS read can clear the clipped flag without
  reporting it (design review, row E2).
- The locked tile bench compares outputs only while they are valid and does not see a coefficient
  that adapts the wrong way while the decisions stay right. On copies of the RTL with a fault of the
  kind that the two reviews of release 1.1 named (rows L1, L3 to L7 of `doc/design_review.rst`) it
  passes all nine runs, and the design review's benches, which CI runs, fail on each.
- The top's hold at FF is +5.6 ps (release 1.2: +9.2 ps): a sample input into `u_feeder7`, whose
  registers the top's tree clocks 55 ps after the port register nearest the mean; the flow repairs
  hold to 10 ps against its own reference and sign-off reads 4.5 ps less (`runs/release_2.0_signoff.rst`).
- The top's tree was built again with the reset fix: `clk_core` reaches tiles 4 and 5 about 35 ps
  after tiles 6 and 7, so insertion across the hierarchy is 591.0 ps and skew 59.6 ps (first build of
  the grade 555.6 and 44.5 ps), and `clk_fabric` has two more levels of buffers (329.6 ps at the port
  registers at SS, 240.1 ps in the first build); all within the specification's limits.
- Sign-off's deck runs on a sample of windows of each level (its own sampling), and markers in rules
  that stock blocks break too are not judged.
- Paths into and out of the SRAMs, the top's power and its IR drop rest on the SRAM's typical-only
  model and on 2 mW assumed for each SRAM, so they are estimates.

Sizes differ from the first plan: a tile is 53,689 cells at one FEXT tap in release 2.0 (the plan's
37,000 left out the look-ahead of the lag-2 symbol; release 1.0 had 63,784 and release 1.1 50,954) and
the top has 20,732 cells of its own.
The specification (`doc/plan.rst`) gives the measured figures, and the design review
(`doc/design_review.rst`) says which test or run covers each finding.
