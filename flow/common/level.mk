# STAGES OF ONE LEVEL
# $(eval $(call level_flow,PREFIX,DESIGN,LEVEL_DIR)) defines PREFIX-synth .. PREFIX-final for DESIGN,
# reading $(DESIGN)_RTL, $(DESIGN)_PARAMS, $(DESIGN)_RESETS, $(DESIGN)_SDC_FUNC and $(DESIGN)_SDC_SHIFT.
# A level with macros also sets $(DESIGN)_BLACKBOXES (hardened blocks kept as instances in synthesis),
# $(DESIGN)_MACRO_LEFS, $(DESIGN)_MACRO_SLOW_LIBS, $(DESIGN)_MACRO_TYPICAL_LIBS, $(DESIGN)_MACRO_FAST_LIBS,
# $(DESIGN)_MACRO_GDS, $(DESIGN)_GDS_EMPTY (masters without layout) and $(DESIGN)_MACRO_FIGURES (a block's
# spare cell area, which its final stage writes); all default to empty.
# Each stage reruns when the content of its inputs changes, not their dates: its stamp is rewritten
# only then.

STAMP = python3 flow/common/stamp.py
FLOW_SCRIPTS = flow/common/open.tcl flow/common/report.tcl flow/common/vt.tcl flow/common/asap7.mk \
    flow/common/level.mk tools/tools.mk tools/pnr_hooks.tcl

.PHONY: FORCE
FORCE:

define level_flow
$(1)_OUT := build/$(2)
$(1)_SETTINGS := $(3)/settings.tcl
$(1)_MACROS = $$($(2)_MACRO_LEFS) $$($(2)_MACRO_SLOW_LIBS) $$($(2)_MACRO_TYPICAL_LIBS) $$($(2)_MACRO_FAST_LIBS)
$(1)_STAGE_ENV = DESIGN=$(2) RESULTS=build/$(2) LEVEL_DIR=$(3) FLOW_COMMON=flow/common \
    SDC_FUNC=$$($(2)_SDC_FUNC) SDC_SHIFT=$$($(2)_SDC_SHIFT) \
    MACRO_LEFS="$$($(2)_MACRO_LEFS)" MACRO_SLOW_LIBS="$$($(2)_MACRO_SLOW_LIBS)" \
    MACRO_TYPICAL_LIBS="$$($(2)_MACRO_TYPICAL_LIBS)" MACRO_FAST_LIBS="$$($(2)_MACRO_FAST_LIBS)" \
    MACRO_FIGURES="$$($(2)_MACRO_FIGURES)"
$(1)_RUN = mkdir -p build/$(2)/logs && env $$($(1)_STAGE_ENV) $$(PNR)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final

# SYNTHESIS
$(1)-synth: build/$(2)/synth.v
build/$(2)/stamps/synth: FORCE $$($(2)_MACRO_SLOW_LIBS)
	@$$(STAMP) $$@ $$($(2)_RTL) $$($(2)_SDC_FUNC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk \
	    $$($(2)_MACRO_SLOW_LIBS) \
	    --setting params="$$($(2)_PARAMS)" --setting resets="$$($(2)_RESETS)" --setting effort=$$(SYNTH_EFFORT) \
	    $$(if $$($(2)_BLACKBOXES),--setting blackboxes="$$($(2)_BLACKBOXES)")
build/$(2)/synth.v: build/$(2)/stamps/synth
	@mkdir -p build/$(2)/synth build/$(2)/logs
	env DESIGN=$(2) RTL_FILES="$$($(2)_RTL)" RTL_PARAMS="$$($(2)_PARAMS)" RTL_RESETS="$$($(2)_RESETS)" \
	    SYNTH_SDC=$$($(2)_SDC_FUNC) SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	    SYNTH_BLACKBOXES="$$($(2)_BLACKBOXES)" SYNTH_MACRO_LIBS="$$($(2)_MACRO_SLOW_LIBS)" \
	    SYNTH_NETLIST=$$@ SYNTH_REPORTS=build/$(2)/synth \
	    $$(SYNTHESIZE) > build/$(2)/logs/synth.log 2>&1 || (tail -30 build/$(2)/logs/synth.log; exit 1)
	@grep -h "FLOW-040" build/$(2)/logs/synth.log || true

# FLOORPLAN, POWER GRID AND PINS
$(1)-floorplan: build/$(2)/1_floorplan.odb
build/$(2)/stamps/floorplan: FORCE build/$(2)/synth.v $$($(1)_MACROS) $$($(2)_MACRO_FIGURES)
	@$$(STAMP) $$@ build/$(2)/synth.v $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) $$($(1)_MACROS) $$($(2)_MACRO_FIGURES) \
	    $(3)/floorplan.tcl $(3)/floorplan.py $(3)/pdn.tcl \
	    --sections $$($(1)_SETTINGS) FLOORPLAN "POWER GRID"
build/$(2)/1_floorplan.odb: build/$(2)/stamps/floorplan
	$$($(1)_RUN) $(3)/floorplan.tcl > build/$(2)/logs/floorplan.log 2>&1 || (tail -30 build/$(2)/logs/floorplan.log; exit 1)

# SCAN FLOPS
$(1)-scan: build/$(2)/2_scan.odb
build/$(2)/stamps/scan: FORCE build/$(2)/1_floorplan.odb
	@$$(STAMP) $$@ build/$(2)/1_floorplan.odb $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) \
	    flow/common/scan_swap.tcl \
	    --sections $$($(1)_SETTINGS) PLACEMENT
build/$(2)/2_scan.odb: build/$(2)/stamps/scan
	$$($(1)_RUN) flow/common/scan_swap.tcl > build/$(2)/logs/scan.log 2>&1 || (tail -30 build/$(2)/logs/scan.log; exit 1)

# PLACEMENT, SCAN CHAINS AND REPAIR
$(1)-place: build/$(2)/placed.def
build/$(2)/stamps/place: FORCE build/$(2)/2_scan.odb
	@$$(STAMP) $$@ build/$(2)/2_scan.odb $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) $$($(1)_MACROS) \
	    flow/common/place.tcl flow/common/spares.tcl flow/common/scan_chains.py flow/common/report.tcl \
	    $$(wildcard $(3)/scan.tcl $(3)/scan_chains.py) \
	    --sections $$($(1)_SETTINGS) PLACEMENT REPAIR ROUTING
build/$(2)/placed.def: build/$(2)/stamps/place
	$$($(1)_RUN) flow/common/place.tcl > build/$(2)/logs/place.log 2>&1 || (tail -30 build/$(2)/logs/place.log; exit 1)

# CLOCK TREE
$(1)-cts: build/$(2)/4_cts.odb
build/$(2)/stamps/cts: FORCE build/$(2)/placed.def
	@$$(STAMP) $$@ build/$(2)/placed.odb $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) $$($(1)_MACROS) \
	    flow/common/cts.tcl flow/common/report.tcl $$(wildcard $(3)/cts.tcl) \
	    --sections $$($(1)_SETTINGS) PLACEMENT "CLOCK TREE" REPAIR ROUTING
build/$(2)/4_cts.odb: build/$(2)/stamps/cts
	$$($(1)_RUN) flow/common/cts.tcl > build/$(2)/logs/cts.log 2>&1 || (tail -30 build/$(2)/logs/cts.log; exit 1)

# ROUTING
$(1)-route: build/$(2)/5_2_route.odb
build/$(2)/stamps/route: FORCE build/$(2)/4_cts.odb
	@$$(STAMP) $$@ build/$(2)/4_cts.odb $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) $$($(1)_MACROS) \
	    flow/common/route.tcl flow/common/report.tcl \
	    --sections $$($(1)_SETTINGS) PLACEMENT REPAIR ROUTING
build/$(2)/5_2_route.odb: build/$(2)/stamps/route
	$$($(1)_RUN) flow/common/route.tcl > build/$(2)/logs/route.log 2>&1 || (tail -30 build/$(2)/logs/route.log; exit 1)

# ECO ON THE ROUTED DATABASE
# Violations left after routing are repaired on extracted wires, and the touched nets routed again.
$(1)-eco: build/$(2)/5_3_eco.odb
build/$(2)/stamps/eco: FORCE build/$(2)/5_2_route.odb
	@$$(STAMP) $$@ build/$(2)/5_2_route.odb $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) $$($(1)_MACROS) \
	    flow/common/eco.tcl flow/common/recover.tcl flow/common/report.tcl \
	    --sections $$($(1)_SETTINGS) PLACEMENT REPAIR "POWER RECOVERY" ROUTING
build/$(2)/5_3_eco.odb: build/$(2)/stamps/eco
	$$($(1)_RUN) flow/common/eco.tcl > build/$(2)/logs/eco.log 2>&1 || (tail -30 build/$(2)/logs/eco.log; exit 1)

# A SCRIPT OF ONE'S OWN IN THE LEVEL'S SETTING
# make PREFIX-run SCRIPT=file.tcl, for looking into a stage's database.
$(1)-run:
	$$($(1)_RUN) $$(SCRIPT)

# FINAL DATABASE, VIEWS AND GDS
$(1)-final: build/$(2)/final/$(2).lib.done
build/$(2)/stamps/final: FORCE build/$(2)/5_3_eco.odb $$($(2)_MACRO_GDS)
	@$$(STAMP) $$@ build/$(2)/5_3_eco.odb $$($(2)_SDC_FUNC) $$(FLOW_SCRIPTS) $$($(1)_MACROS) $$($(2)_MACRO_GDS) \
	    flow/common/final.tcl flow/common/final_report.tcl flow/common/views.tcl flow/common/gds.py \
	    flow/common/report.tcl \
	    --sections $$($(1)_SETTINGS) FINAL
build/$(2)/final/$(2).lib.done: build/$(2)/stamps/final
	@mkdir -p build/$(2)/final
	$$($(1)_RUN) flow/common/final.tcl > build/$(2)/logs/final.log 2>&1 || (tail -30 build/$(2)/logs/final.log; exit 1)
	$$($(1)_RUN) flow/common/final_report.tcl > build/$(2)/logs/final_report.log 2>&1 \
	    || (tail -30 build/$(2)/logs/final_report.log; exit 1)
	BLOCK_LEFS="$$(abspath $$($(2)_MACRO_LEFS))" GDS_EMPTY="$$($(2)_GDS_EMPTY)" \
	    $$(PYTHON_EXE) flow/common/gds.py build/$(2)/final.def build/$(2)/final.gds $$(CELL_GDS) $$($(2)_MACRO_GDS) \
	    > build/$(2)/logs/gds.log 2>&1 || (tail -30 build/$(2)/logs/gds.log; exit 1)
	cp build/$(2)/final.gds build/$(2)/final/$(2).gds
	for corner in slow typical fast; do \
	    env $$($(1)_STAGE_ENV) VIEW_CORNER=$$$$corner $$(PNR) flow/common/views.tcl \
	        > build/$(2)/logs/views_$$$$corner.log 2>&1 || (tail -30 build/$(2)/logs/views_$$$$corner.log; exit 1); \
	done
	touch $$@
endef

# LAYOUT PICTURES
# OpenROAD reads the DEF, since it cannot read the place-and-route tool's databases.
define level_pictures
$(1)-pictures: build/$(2)/reports/placed.png build/$(2)/reports/final.png
build/$(2)/reports/%.png: build/$(2)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION) \
	    MACRO_LEFS="$$($(2)_MACRO_LEFS)" \
	    openroad -exit -no_splash -threads 2 flow/common/picture.tcl > build/$(2)/logs/picture_$$*.log 2>&1 \
	    || (tail -30 build/$(2)/logs/picture_$$*.log; exit 1)
endef

PICTURE_RESOLUTION ?= 0.1
