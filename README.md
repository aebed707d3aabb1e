# Guangxi-VD

Guangxi-VD is the receive decoder of an eight-port short-reach copper PHY. Each port carries the
1000BASE-T four-dimensional eight-state trellis code over PAM5, one 4D symbol (8 data bits) per
1.125 GHz cycle. Each of eight hardened tiles (`gvd_tile`) decodes one port with per-survivor
cancellation of second-postcursor ISI and of far-end crosstalk from the other three pairs, and adapts
its coefficients by sign-sign LMS. The top (`gvd_top`) registers and deskews the samples, buffers the
decoded bytes of each port in a two-clock FIFO on a `fakeregfile_64x64` SRAM, and handles
configuration on a 400 MHz fabric clock. The hard macro is built on ASAP7.

<img src="runs/gvd_top_fext1_routed.png" width="480" alt="Routed top: two rows of four tiles, the feeder strip on the west edge and the SRAM columns on the east edge">

**Status: not signed off.** The tile signs off (SIGNOFF PASS, `runs/gvd_tile_signoff.txt`). The top
was rebuilt on a new floorplan (one SRAM column, reshaped tile, bumps on pads) and routes with no router
DRC violation, and its own checks pass, but its whole sign-off has not been run on this floorplan yet.

## Targets and results

Tile figures come from its sign-off at commit `b66ee99`. Top figures marked (flow) or (own check) come from the build at commit `bc4a497`; the others are from the top's last whole sign-off, on the earlier floorplan at commit `a43dba9` (records under `runs/`).
FEXT_TAPS is 1, the value of the sizing parameter nearest the planned tile size
(`runs/gvd_tile_synth.rst`).

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C (hold at FF) | 889 ps | setup +31.7 ps, hold +15.4 ps | setup +38.7 ps, hold +10.2 ps (flow) | sign-off (slack), flow report |
| ACS loop slack, each of eight instances | >= 0 | | +43.0 ps (all eight, own check) | flat timing (`make flat-timing-top`) |
| Clock insertion | <= 650 ps | 219 ps | 545.2 ps across the hierarchy (own check) | sign-off, flat timing |
| Clock skew | <= 60 ps in a tile, <= 120 ps across | 14 ps | 9.5 ps in each tile, 21.2 ps across (own check) | sign-off, flat timing |
| Port registers near the mean clock arrival | 44.45 ps (5% of the period) | 8.1 ps | 61 ps on 3 of 382 registers on the earlier floorplan (miss, not yet measured again) | sign-off (clocks) |
| Utilization | 66% tile, 62% top | 66.6% | 61.1% after routing on the new floorplan (own check) | floorplan check |
| Outline | 1.3:1, wider than tall | 96.8 x 148.0 um | 419.9 x 322.9 um | floorplan |
| SLVT share | <= 35% of cells | 27% | 4% | SLVT check |
| Static IR drop, 2 mW per SRAM | 0.75% tile + 2.25% top | 0.38% | 2.03% VDD, 1.71% VSS with 2 um M8/M9 straps; not yet measured at 1.4 um | sign-off (ir) |
| Throughput | 8 bits a cycle a port | 8.000 | 8.000 | bench workload |
| Cells | plan 37,000 a tile, 28,000 top | 63,784 | 20,763 of its own | synthesis |
| DRC, LVS | clean | clean | earlier floorplan: LVS clean, DRC 0 in the sign-off deck; new floorplan: router DRC 0 | sign-off (decks), flow |
| Mutants, coverage | 85% / 70% caught, 90% lines and branches | 100% / 95%, 100% / 100% | mutants and coverage passed in runs of those checks alone on commit `995a23a` | sign-off |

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
bench, and at the tile also mutants and coverage), the flow at full size through detailed routing at both levels, the early sign-off check on
each placed level, equivalence of each level's last netlist with the RTL, and the project's own
floorplan, SLVT and flow-report checks. `make` builds every level from synthesis to its hand-off
views (GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, SDC) under `build/`, and `make signoff`
rebuilds everything and runs the sign-off command on the tile, then the top, then the own checks.

Tools needed: the four flow tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and
the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3 with the packages
of `model/requirements.txt`, and the machine's `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS counts as signed off.

## Open items

- The top's whole sign-off has not been run on the new floorplan. Its static IR drop was 2.03% (VDD)
  and 1.71% (VSS) with 2 um M8/M9 straps, which broke the router's wide-metal spacing, and the straps are
  now 1.4 um, so the drop must be measured again.
- Port skew at the top (`signoff/pending`): three feeder input registers of port 0 sat on a leaf buffer
  55 ps late on the earlier floorplan; it has not been measured on the new one.
- The top's mutant run is not part of CI (`make ci MUTANTS=1` adds it), because each mutant repeats a
  bench of several minutes.
- The plan's sections Sizes, Clocking and Power grid and IR drop still give the figures of the earlier
  floorplan, and the RTL freeze is not yet declared.

Sizes differ from the first plan: a tile is 63,784 cells at one FEXT tap (the plan's 37,000 left out
the look-ahead of the lag-2 symbol) and the top has 20,763 cells of its own. The specification
(`doc/plan.rst`) gives the measured figures, and the design review (`doc/design_review.rst`) says
which test or run covers each finding.
