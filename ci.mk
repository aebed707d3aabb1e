# CHECKS OF THE PROJECT'S OWN
# Each level's placed design against the floorplan and scan plan, its SLVT share, and the figures of its
# routed database, and the top's abstract against the last release's. They read the flow's outputs and
# build nothing.

CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)
REPORT_THREADS ?= 2

# LAYOUTS AND SOURCES UNDER CHECK
# Release 1.1's build. An ECO's checks set these on the command line and write under their own CHECKS_DIR.
CHECKS_DIR ?= build/checks
CHECK_TILE_RTL ?= $(gvd_tile_RTL)
CHECK_TOP_RTL ?= $(gvd_top_RTL)
TILE_PLACED_DEF ?= build/gvd_tile/placed.def
TILE_FINAL_DEF ?= build/gvd_tile/final.def
TILE_ROUTED_DB ?= build/gvd_tile/5_3_eco.odb
TILE_NETLIST ?= build/gvd_tile/final.v
TILE_BLOCK_NETLIST ?= build/gvd_tile/final/gvd_tile.v
TILE_SPEF ?= build/gvd_tile/final/gvd_tile.spef
# The top is read with the copy of the tile's LEF that its flow was built with.
TILE_LEF ?= $(TILE_VIEWS)/gvd_tile.lef
TOP_PLACED_DEF ?= build/gvd_top/placed.def
TOP_FINAL_DEF ?= build/gvd_top/final.def
TOP_ROUTED_DB ?= build/gvd_top/5_3_eco.odb
TOP_NETLIST ?= build/gvd_top/final.v
TOP_SPEF ?= build/gvd_top/final/gvd_top.spef
TOP_FINAL_LEF ?= build/gvd_top/final/gvd_top.lef
TOP_MACRO_SLOW_LIBS ?= $(gvd_top_MACRO_SLOW_LIBS)
TOP_MACRO_FAST_LIBS ?= $(gvd_top_MACRO_FAST_LIBS)
# Keys of signoff/pending rows are flow_report_tile$(CHECK_KEY_SUFFIX)_ITEM and likewise for the top.
CHECK_KEY_SUFFIX ?=
TOP_LEFS = $(CHECK_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_LEF)

.PHONY: floorplan-check-tile floorplan-check-top slvt-check-tile slvt-check-top
.PHONY: flow-report-tile flow-report-top

floorplan-check-tile:
	python3 scripts/floorplan_check.py gvd_tile --def $(TILE_PLACED_DEF) --final-def $(TILE_FINAL_DEF) \
	    --settings flow/tile/settings.tcl --rtl $(CHECK_TILE_RTL) --lef $(CHECK_LEFS)

floorplan-check-top:
	python3 scripts/floorplan_check.py gvd_top --def $(TOP_PLACED_DEF) --final-def $(TOP_FINAL_DEF) \
	    --settings flow/top/settings.tcl --rtl $(CHECK_TOP_RTL) --lef $(TOP_LEFS) \
	    --tile-def $(TILE_FINAL_DEF)

slvt-check-tile:
	python3 scripts/slvt_check.py gvd_tile --def $(TILE_FINAL_DEF) --lef $(CHECK_LEFS)

slvt-check-top:
	python3 scripts/slvt_check.py gvd_top --def $(TOP_FINAL_DEF) --lef $(TOP_LEFS)

# DROP-IN
# Release 2.1 replaces release 2.0 in the chip, so the top's abstract keeps 2.0's outline and every pin,
# supply straps included. The reference is written from 2.0's view of record by scripts/dropin_reference.py.
DROPIN_REFERENCE ?= tests/checks/release_2.0_top.pins

.PHONY: dropin-check-top
dropin-check-top:
	python3 scripts/dropin_check.py $(DROPIN_REFERENCE) $(TOP_FINAL_LEF) --report $(CHECKS_DIR)/dropin/gvd_top.txt

# The routed database is read once for each mode, in sessions of their own.
FLOW_REPORT_DIR = $(CHECKS_DIR)/flow_report
define flow_report
flow-report-$(1):
	@mkdir -p $$(FLOW_REPORT_DIR)
	for mode in func shift; do \
	    env REPORT_DB=$$($(3)_ROUTED_DB) REPORT_SDC=constraints/$(2).$$$$mode.sdc REPORT_MODE=$$$$mode \
	        REPORT_JSON=$$(FLOW_REPORT_DIR)/$(2).$$$$mode.json \
	        REPORT_SLOW_LIBS="$$(SLOW_LIBS) $(4)" REPORT_FAST_LIBS="$$(FAST_LIBS) $(5)" \
	        $$(PNR) scripts/flow_report.tcl > $$(FLOW_REPORT_DIR)/$(2).$$$$mode.log 2>&1 \
	        || { tail -20 $$(FLOW_REPORT_DIR)/$(2).$$$$mode.log; exit 1; }; \
	done
	python3 scripts/flow_report_check.py $(2) $(1)$$(CHECK_KEY_SUFFIX) $$(FLOW_REPORT_DIR)/$(2).func.json \
	    $$(FLOW_REPORT_DIR)/$(2).shift.json
endef
$(eval $(call flow_report,tile,gvd_tile,TILE,,))
$(eval $(call flow_report,top,gvd_top,TOP,$$(TOP_MACRO_SLOW_LIBS),$$(TOP_MACRO_FAST_LIBS)))
flow-report-%: PNR_THREADS = $(REPORT_THREADS)

# FLAT TIMING
# The top with its eight tiles linked to the tile's routed netlist and parasitics; the tile alone gives its
# own ACS loop and clock figures.
# The loop starts at the state metrics and at the metric mux's registered decisions (metric_decision);
# the point decisions feed the look-ahead, outside the loop.
LOOP_REGISTERS := u_acs.metric*
TILE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
# Tile outputs held to the data outputs' budget outside the tile, in ps. scan_out has a budget of its own.
TILE_OUTPUTS := dec_valid dec_symbol dat_valid dat_byte cfg_rvalid cfg_rdata cfg_status
FLAT_OUTPUT_BUDGET_PS ?= 565

.PHONY: flat-timing-tile flat-timing-top
flat-timing-tile: FLAT_ENV = FLAT_TOP=gvd_tile FLAT_NETLISTS=$(TILE_NETLIST) \
    FLAT_SPEF=$(TILE_SPEF) FLAT_INSTANCES= FLAT_BLOCK_SPEF= \
    FLAT_SDC=constraints/gvd_tile.func.sdc FLAT_LEFS="$(CHECK_LEFS)" \
    FLAT_SLOW_LIBS="$(SLOW_LIBS)" FLAT_FAST_LIBS="$(FAST_LIBS)"
flat-timing-top: FLAT_ENV = FLAT_TOP=gvd_top FLAT_NETLISTS="$(TILE_BLOCK_NETLIST) $(TOP_NETLIST)" \
    FLAT_SPEF=$(TOP_SPEF) FLAT_INSTANCES="$(TILE_INSTANCES)" \
    FLAT_BLOCK_SPEF=$(TILE_SPEF) FLAT_SDC=constraints/gvd_top.func.sdc \
    FLAT_LEFS="$(CHECK_LEFS) $(SRAM_LEF)" FLAT_SLOW_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" FLAT_FAST_LIBS="$(FAST_LIBS) $(SRAM_LIB)"
flat-timing-tile flat-timing-top: PNR_THREADS = $(REPORT_THREADS)
FLAT_DIR ?= $(CHECKS_DIR)/flat
flat-timing-tile flat-timing-top: flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	env $(FLAT_ENV) FLAT_LOOP_REGISTERS="$(LOOP_REGISTERS)" FLAT_OUTPUTS="$(TILE_OUTPUTS)" \
	    FLAT_JSON=$(FLAT_DIR)/gvd_$*.json $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/gvd_$*.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/gvd_$*.log; exit 1; }
	python3 scripts/flat_timing_check.py gvd_$* $(FLAT_DIR)/gvd_$*.json --output-budget $(FLAT_OUTPUT_BUDGET_PS)

# SIMULATIONS
# Four-state reset runs on the RTL and on each level's last netlist, and a shift through every chain of
# the stitched netlists. The kit's cell models are copied under build/ in every Vt flavour.
include tools/sim.mk
SIM_DIR ?= $(CHECKS_DIR)/sim
CELL_MODELS := $(SIM_DIR)/asap7_cells.v
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v
TILE_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv
TOP_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeregfile_128x64.sv

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $@ $(KIT_MODELS)

.PHONY: reset-check-tile reset-check-top scan-check-tile scan-check-top
reset-check-tile: reset-check-tile-rtl reset-check-tile-netlist
reset-check-top: reset-check-top-rtl reset-check-top-netlist

.PHONY: reset-check-tile-rtl reset-check-tile-netlist reset-check-top-rtl reset-check-top-netlist
reset-check-tile-rtl:
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(CHECK_TILE_RTL) $(TILE_MODELS) scripts/sim/reset_check_tile_tb.sv > $(SIM_DIR)/reset_tile_rtl.f
	$(call simulate,$(SIM_DIR)/reset_tile_rtl.f,reset_check_tile_tb) > $(SIM_DIR)/reset_tile_rtl.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/reset_tile_rtl.log; exit 1; }
	@grep "RESET CHECK PASS" $(SIM_DIR)/reset_tile_rtl.log

reset-check-tile-netlist: $(CELL_MODELS)
	printf '%s\n' $(CELL_MODELS) $(TILE_NETLIST) scripts/sim/reset_check_tile_tb.sv > $(SIM_DIR)/reset_tile_netlist.f
	$(call simulate_netlist,$(SIM_DIR)/reset_tile_netlist.f,reset_check_tile_tb) > $(SIM_DIR)/reset_tile_netlist.log 2>&1 \
	    || { grep -v warning $(SIM_DIR)/reset_tile_netlist.log | tail -20; exit 1; }
	@grep "RESET CHECK PASS" $(SIM_DIR)/reset_tile_netlist.log

reset-check-top-rtl:
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(CHECK_TOP_RTL) $(TOP_MODELS) scripts/sim/reset_check_top_tb.sv > $(SIM_DIR)/reset_top_rtl.f
	$(call simulate,$(SIM_DIR)/reset_top_rtl.f,reset_check_top_tb) > $(SIM_DIR)/reset_top_rtl.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/reset_top_rtl.log; exit 1; }
	@grep "RESET CHECK PASS" $(SIM_DIR)/reset_top_rtl.log

reset-check-top-netlist: $(CELL_MODELS)
	printf '%s\n' $(CELL_MODELS) tb/cells/fakeregfile_128x64.sv $(TILE_BLOCK_NETLIST) $(TOP_NETLIST) \
	    scripts/sim/reset_check_top_tb.sv > $(SIM_DIR)/reset_top_netlist.f
	$(call simulate_netlist,$(SIM_DIR)/reset_top_netlist.f,reset_check_top_tb) > $(SIM_DIR)/reset_top_netlist.log 2>&1 \
	    || { grep -v warning $(SIM_DIR)/reset_top_netlist.log | tail -20; exit 1; }
	@grep "RESET CHECK PASS" $(SIM_DIR)/reset_top_netlist.log

# TILE_LENGTHS shifts against another chain description than the DEF's, for a bad input.
scan-check-tile: $(CELL_MODELS)
	python3 scripts/chain_lengths.py gvd_tile $(SIM_DIR)/gvd_tile.lengths --def $(TILE_FINAL_DEF) --lef $(CHECK_LEFS)
	printf '%s\n' $(CELL_MODELS) $(TILE_NETLIST) scripts/sim/scan_shift_tile_tb.sv > $(SIM_DIR)/scan_tile.f
	$(call simulate_netlist,$(SIM_DIR)/scan_tile.f,scan_shift_tile_tb,+lengths=$(or $(TILE_LENGTHS),$(SIM_DIR)/gvd_tile.lengths)) \
	    > $(SIM_DIR)/scan_tile.log 2>&1 || { grep -v warning $(SIM_DIR)/scan_tile.log | tail -20; exit 1; }
	@grep "SCAN CHECK PASS" $(SIM_DIR)/scan_tile.log

scan-check-top: $(CELL_MODELS)
	python3 scripts/chain_lengths.py gvd_top $(SIM_DIR)/gvd_top.lengths --def $(TOP_FINAL_DEF) \
	    --tile-def $(TILE_FINAL_DEF) --lef $(TOP_LEFS)
	printf '%s\n' $(CELL_MODELS) tb/cells/fakeregfile_128x64.sv $(TILE_BLOCK_NETLIST) $(TOP_NETLIST) \
	    scripts/sim/scan_shift_top_tb.sv > $(SIM_DIR)/scan_top.f
	$(call simulate_netlist,$(SIM_DIR)/scan_top.f,scan_shift_top_tb,+lengths=$(SIM_DIR)/gvd_top.lengths) \
	    > $(SIM_DIR)/scan_top.log 2>&1 || { grep -v warning $(SIM_DIR)/scan_top.log | tail -20; exit 1; }
	@grep "SCAN CHECK PASS" $(SIM_DIR)/scan_top.log

# EQUIVALENCE
include tools/equiv.mk
$(eval $(call level_equiv,tile,gvd_tile,build/gvd_tile/final.v,clk_core,,))
$(eval $(call level_equiv,top,gvd_top,build/gvd_top/final.v,clk_core clk_fabric,gvd_tile,$(SRAM_LIB)))

# BAD INPUTS
# Each check must fail on each of its bad inputs in tests/checks/, with the message that it names.
.PHONY: bad-input-checks-tile bad-input-checks-top
bad-input-checks-tile bad-input-checks-top: PNR_THREADS = $(REPORT_THREADS)
bad-input-checks-tile bad-input-checks-top: bad-input-checks-%:
	env CHECK_LEFS="$(CHECK_LEFS)" SRAM_LEF="$(SRAM_LEF)" PNR="$(PNR)" BAD_INPUTS_DIR=$(CHECKS_DIR)/bad_inputs \
	    TOP_SLOW_LIBS="$(gvd_top_MACRO_SLOW_LIBS)" TOP_FAST_LIBS="$(gvd_top_MACRO_FAST_LIBS)" \
	    python3 tests/checks/run_bad_inputs.py $*

# ALL OWN CHECKS
# For the sign-off run, with make -k so that every check reports.
.PHONY: own-checks
own-checks: floorplan-check-tile floorplan-check-top slvt-check-tile slvt-check-top dropin-check-top \
    flow-report-tile flow-report-top flat-timing-tile flat-timing-top reset-check-tile reset-check-top \
    scan-check-tile scan-check-top proofs

# CONTINUOUS INTEGRATION
# make ci runs every step into build/checks/ci/STEP.log and closes with the counts. A step that fails is a
# listed miss when signoff/pending has a row under its name. Five lanes run side by side: the top's bench,
# the flow's stages, the checks that need no layout, the tile's checks and the top's checks, each lane's
# steps one after another. Their threads add up to the machine's 15 cores.
CI_DIR := build/checks/ci
CI_JOBS ?= 5
CI_FLOW_THREADS ?= 6
SIGNOFF_CORES ?= 2
SIGNOFF_CORES_TOP ?= 3
CI_EQUIV_THREADS ?= 2

# Coverage and mutants run at both levels. Most of the top's mutant check goes into building the mutated
# design and into its proofs, since a run of the top's bench takes seconds.
SIGNOFF_CHECKS_TILE := lock,design,bench,mutants,coverage
SIGNOFF_CHECKS_TOP := lock,design,bench,coverage,mutants

FLOW_STEPS := flow_tile_place flow_tile flow_top_place flow_top
SOURCE_STEPS := model bench_tile proofs review handoff_bad_inputs
TILE_STEPS := early_tile floorplan_check_tile slvt_check_tile flow_report_tile equiv_tile bad_inputs_tile
TOP_STEPS := early_top floorplan_check_top dropin_check_top slvt_check_top flow_report_top equiv_top bad_inputs_top
CHECK_STEPS := $(SOURCE_STEPS) $(TILE_STEPS) $(TOP_STEPS)
CI_STEPS := bench_top $(FLOW_STEPS) $(CHECK_STEPS)

# Each step's own make runs one job at a time, so that it takes no slot from the other two lanes.
STEP_MAKE = $(MAKE) --no-print-directory -j 1
FLOW_MAKE = $(STEP_MAKE) PNR_THREADS=$(CI_FLOW_THREADS) SYNTH_THREADS=$(CI_FLOW_THREADS)
ci_model := cd model && python3 -m pytest -q -p no:cacheprovider
ci_bench_tile := signoff run signoff/gvd_tile.toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_CHECKS_TILE) --out build/checks/signoff/gvd_tile.bench
ci_bench_top := signoff run signoff/gvd_top.toml -j $(SIGNOFF_CORES_TOP) --only $(SIGNOFF_CHECKS_TOP) --out build/checks/signoff/gvd_top.bench
ci_flow_tile_place := $(FLOW_MAKE) tile-place
ci_flow_tile := $(FLOW_MAKE) tile-final
ci_early_tile := signoff run signoff/gvd_tile.toml -j $(SIGNOFF_CORES) --early build/gvd_tile/placed.def --out build/checks/signoff/gvd_tile.early
ci_floorplan_check_tile := $(STEP_MAKE) floorplan-check-tile
ci_slvt_check_tile := $(STEP_MAKE) slvt-check-tile
ci_flow_report_tile := $(STEP_MAKE) flow-report-tile
ci_equiv_tile := $(STEP_MAKE) tile-equiv EQUIV_THREADS=$(CI_EQUIV_THREADS)
ci_flow_top_place := $(FLOW_MAKE) top-place
ci_flow_top := $(FLOW_MAKE) top-final
ci_early_top := signoff run signoff/gvd_top.toml -j $(SIGNOFF_CORES) --early build/gvd_top/placed.def --out build/checks/signoff/gvd_top.early
ci_floorplan_check_top := $(STEP_MAKE) floorplan-check-top
ci_dropin_check_top := $(STEP_MAKE) dropin-check-top
ci_slvt_check_top := $(STEP_MAKE) slvt-check-top
ci_flow_report_top := $(STEP_MAKE) flow-report-top
ci_equiv_top := $(STEP_MAKE) top-equiv EQUIV_THREADS=$(CI_EQUIV_THREADS)
ci_bad_inputs_tile := $(STEP_MAKE) bad-input-checks-tile
ci_bad_inputs_top := $(STEP_MAKE) bad-input-checks-top
ci_proofs := $(STEP_MAKE) proofs
ci_review := $(STEP_MAKE) review-tests review-bad-inputs
ci_handoff_bad_inputs := $(STEP_MAKE) handoff-bad-inputs

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	python3 scripts/ci_summary.py $(CI_DIR) $(CI_STEPS)

# Order of the steps: the top's flow needs the tile's views, and every check needs the stage it reads.
ci-flow_tile: ci-flow_tile_place
ci-flow_top_place: ci-flow_tile
ci-flow_top: ci-flow_top_place
ci-early_tile: ci-flow_tile_place
ci-floorplan_check_tile ci-slvt_check_tile ci-flow_report_tile ci-equiv_tile ci-bad_inputs_tile: ci-flow_tile
ci-early_top: ci-flow_top_place
ci-floorplan_check_top ci-dropin_check_top ci-slvt_check_top ci-flow_report_top ci-equiv_top ci-bad_inputs_top: ci-flow_top

# In each lane of checks a step waits for the one before it. The two bad-input steps share their work
# folder, so the top's waits for the tile's.
define ci_lane
previous_check :=
$$(foreach step,$(1),$$(if $$(previous_check),$$(eval ci-$$(step): | ci-$$(previous_check)))$$(eval previous_check := $$(step)))
endef
$(eval $(call ci_lane,$(SOURCE_STEPS)))
$(eval $(call ci_lane,$(TILE_STEPS)))
$(eval $(call ci_lane,$(TOP_STEPS)))
ci-bad_inputs_top: | ci-bad_inputs_tile

# A step records its result and time and never stops the others.
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@start=$$(date +%s); \
	if ( $(ci_$*) ) > $(CI_DIR)/$*.log 2>&1 < /dev/null; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds $$start" > $(CI_DIR)/$*.result; \
	echo "ci: $* $$result in $$seconds s"
