# TILE (gvd_tile)
# The RTL list is the sign-off design description's, so the flow and the checks read the same files.

gvd_tile_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gvd_tile.json"))["files"]))')
gvd_tile_PARAMS :=
gvd_tile_RESETS := rst_core_n
gvd_tile_SDC_FUNC := constraints/gvd_tile.func.sdc
gvd_tile_SDC_SHIFT := constraints/gvd_tile.shift.sdc

$(eval $(call level_flow,tile,gvd_tile,flow/tile))
$(eval $(call level_pictures,tile,gvd_tile))

ALL_LEVELS += tile-final

# BREAKDOWN BY UNIT
# The tile synthesized as for the flow, but with every module kept (logic still optimised over the
# borders), for cells, area and registers by unit; scripts/breakdown.py sums the listing.
tile-breakdown: build/gvd_tile/breakdown/synth.v
build/gvd_tile/stamps/breakdown: FORCE
	@$(STAMP) $@ $(gvd_tile_RTL) $(gvd_tile_SDC_FUNC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk \
	    --setting effort=$(SYNTH_EFFORT)
build/gvd_tile/breakdown/synth.v: build/gvd_tile/stamps/breakdown
	@mkdir -p build/gvd_tile/breakdown/reports build/gvd_tile/logs
	env DESIGN=gvd_tile RTL_FILES="$(gvd_tile_RTL)" RTL_PARAMS="$(gvd_tile_PARAMS)" RTL_RESETS="$(gvd_tile_RESETS)" \
	    SYNTH_SDC=$(gvd_tile_SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP_HIERARCHY=1 \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=build/gvd_tile/breakdown/reports \
	    $(SYNTHESIZE) > build/gvd_tile/logs/breakdown.log 2>&1 || (tail -30 build/gvd_tile/logs/breakdown.log; exit 1)
.PHONY: tile-breakdown
