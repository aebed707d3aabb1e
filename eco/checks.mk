# RELEASE 1.2 OWN CHECKS
# The project's own checks on the ECO tile and on the top that carries it, run by a make of their own
# with the layouts and sources set to the ECO's. The top keeps release 1.1's database, so only the
# tile's files and views change. Results go under build/checks/eco.

ECO_TILE_DIR := build/eco/gvd_tile
ECO_CHECKS_DIR := build/checks/eco

# The ECO places nothing, so the floorplan's targets (utilization, keep-outs, spare share and reach) are
# those of release 1.1's placed tile. The spare flops that the ECO took leave registers up to 30.3 um
# from a free one (plan, section Release 1.2), which the floorplan check of the ECO's final DEF does not
# hold to the floorplan's 20 um.
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_KEY_SUFFIX=_eco \
    CHECK_TILE_RTL="$(gvd_tile_eco_RTL)" CHECK_TOP_RTL="$(gvd_top_eco_RTL)" \
    TILE_PLACED_DEF=build/gvd_tile/placed.def TILE_FINAL_DEF=$(ECO_TILE_DIR)/final.def \
    TILE_ROUTED_DB=$(ECO_TILE_DIR)/final.odb TILE_NETLIST=$(ECO_TILE_DIR)/final.v \
    TILE_BLOCK_NETLIST=$(ECO_TILE_DIR)/final/gvd_tile.v TILE_SPEF=$(ECO_TILE_DIR)/final/gvd_tile.spef \
    TILE_LEF=$(ECO_TILE_DIR)/final/gvd_tile.lef \
    TOP_MACRO_SLOW_LIBS="$(SRAM_LIB) $(ECO_TILE_DIR)/final/gvd_tile_ss.lib" \
    TOP_MACRO_FAST_LIBS="$(SRAM_LIB) $(ECO_TILE_DIR)/final/gvd_tile_ff.lib" \
    PROOF_RTL=$(ECO_SRC)/rtl PROOF_DIR=$(ECO_CHECKS_DIR)/proofs

OWN_CHECKS := floorplan-check-tile floorplan-check-top slvt-check-tile slvt-check-top flow-report-tile \
    flow-report-top flat-timing-tile flat-timing-top reset-check-tile reset-check-top scan-check-tile scan-check-top \
    proofs
ECO_OWN_CHECKS := $(addsuffix -eco,$(OWN_CHECKS))

.PHONY: own-checks-eco $(ECO_OWN_CHECKS)
own-checks-eco: $(ECO_OWN_CHECKS)

# Only the patched sources are made here: the layouts are read as the ECO left them.
reset-check-tile-eco reset-check-top-eco floorplan-check-tile-eco floorplan-check-top-eco proofs-eco: \
    $(ECO_SRC)/done

$(ECO_OWN_CHECKS): %-eco:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_SETTINGS)
