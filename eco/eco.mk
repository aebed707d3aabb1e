# RELEASE 1.2 ECO
# Release 1.1's sources stay as they are, so that make rebuilds its databases. The patches of eco/
# apply to a copy under build/eco/src, whose model then writes the cases again.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(shell git ls-files rtl tb tests model 2>/dev/null)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done
build/eco/stamps/src: FORCE
	@mkdir -p build/eco/stamps
	@$(STAMP) $@ $(ECO_SOURCE_FILES) $(ECO_PATCHES)
$(ECO_SRC)/done: build/eco/stamps/src
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@tar -cf - $(ECO_SOURCE_FILES) | tar -xf - -C $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; done
	cd $(ECO_SRC).new && python3 tests/gen_cases.py > gen_cases.log
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

# make builds release 1.1's levels first, since the ECO starts from its routed tile.
ALL_LEVELS += tile-eco-final top-eco-gds

# SYNTHESIS OF THE PATCHED TILE
# The same script and settings as the tile's own synthesis. Its netlist is what the ECO netlist is
# proved equal to.
gvd_tile_eco_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(gvd_tile_RTL))
gvd_top_eco_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(gvd_top_RTL))

.PHONY: tile-eco-synth
tile-eco-synth: build/eco/gvd_tile/synth.v
build/eco/stamps/synth: FORCE $(ECO_SRC)/done
	@$(STAMP) $@ $(gvd_tile_eco_RTL) $(gvd_tile_SDC_FUNC) tools/synth.tcl tools/tools.mk flow/common/asap7.mk \
	    --setting params="$(gvd_tile_PARAMS)" --setting resets="$(gvd_tile_RESETS)" --setting effort=$(SYNTH_EFFORT)
build/eco/gvd_tile/synth.v: build/eco/stamps/synth
	@mkdir -p build/eco/gvd_tile/synth build/eco/gvd_tile/logs
	env DESIGN=gvd_tile RTL_FILES="$(gvd_tile_eco_RTL)" RTL_PARAMS="$(gvd_tile_PARAMS)" RTL_RESETS="$(gvd_tile_RESETS)" \
	    SYNTH_SDC=$(gvd_tile_SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=build/eco/gvd_tile/synth \
	    $(SYNTHESIZE) > build/eco/gvd_tile/logs/synth.log 2>&1 || (tail -30 build/eco/gvd_tile/logs/synth.log; exit 1)

# TAPS OF THE CLIPPED FLAG
# The nets of release 1.1's routed tile that the flag's logic joins, found by simulating both
# netlists on the same random register states.
build/eco/gvd_tile/taps.tcl: build/gvd_tile/final/gvd_tile.lib.done build/eco/gvd_tile/synth.v flow/tile/clipped_taps.py
	python3 flow/tile/clipped_taps.py build/gvd_tile/final.v build/eco/gvd_tile/synth.v $@ $(SLOW_LIBS) \
	    > build/eco/gvd_tile/logs/taps.log 2>&1 || (tail -30 build/eco/gvd_tile/logs/taps.log; exit 1)

# METAL-ONLY ECO
# Spare gates and flops of release 1.1's routed and filled tile take the flag's logic; only wires and
# vias change.
.PHONY: tile-eco
tile-eco: build/eco/gvd_tile/eco.odb
build/eco/stamps/tile_eco: FORCE build/eco/gvd_tile/taps.tcl
	@$(STAMP) $@ build/gvd_tile/final.odb build/eco/gvd_tile/taps.tcl $(gvd_tile_SDC_FUNC) $(FLOW_SCRIPTS) \
	    flow/tile/clipped_eco.tcl --sections flow/tile/settings.tcl PLACEMENT ROUTING
build/eco/gvd_tile/eco.odb: build/eco/stamps/tile_eco
	@mkdir -p build/eco/gvd_tile/logs
	env $(tile_STAGE_ENV) RESULTS=build/eco/gvd_tile ECO_START=build/gvd_tile/final.odb \
	    ECO_TAPS=build/eco/gvd_tile/taps.tcl ECO_RESULTS=build/eco/gvd_tile \
	    $(PNR) flow/tile/clipped_eco.tcl > build/eco/gvd_tile/logs/eco.log 2>&1 \
	    || (tail -30 build/eco/gvd_tile/logs/eco.log; exit 1)

# ECO TILE VIEWS AND GDS
.PHONY: tile-eco-final
tile-eco-final: build/eco/gvd_tile/final/gvd_tile.lib.done
build/eco/gvd_tile/final/gvd_tile.lib.done: build/eco/gvd_tile/eco.odb flow/common/views.tcl flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py build/eco/gvd_tile/final.def build/eco/gvd_tile/final.gds $(CELL_GDS) \
	    > build/eco/gvd_tile/logs/gds.log 2>&1 || (tail -30 build/eco/gvd_tile/logs/gds.log; exit 1)
	cp build/eco/gvd_tile/final.gds build/eco/gvd_tile/final/gvd_tile.gds
	for corner in slow typical fast; do \
	    env $(tile_STAGE_ENV) RESULTS=build/eco/gvd_tile VIEW_CORNER=$$corner $(PNR) flow/common/views.tcl \
	        > build/eco/gvd_tile/logs/views_$$corner.log 2>&1 || (tail -30 build/eco/gvd_tile/logs/views_$$corner.log; exit 1); \
	done
	cmp build/eco/gvd_tile/final/gvd_tile.lef build/gvd_tile/final/gvd_tile.lef
	touch $@

# The ECO's record: the nets that the router moved beside the touched ones.
build/eco/gvd_tile/final.v build/eco/gvd_tile/final.def: build/eco/gvd_tile/eco.odb ;
build/eco/gvd_tile/reports/clipped_moves.txt: build/eco/gvd_tile/eco.odb flow/tile/clipped_moves.py
	python3 flow/tile/clipped_moves.py build/gvd_tile/final.def build/eco/gvd_tile/final.def \
	    build/eco/gvd_tile/touched_nets.txt $@

# EQUIVALENCE OF THE ECO NETLIST WITH THE PATCHED RTL
# The hints are those of the patched RTL's synthesis, whose registers the ECO netlist pairs with. The
# run starts from a core reset: from any power-up state it found no relation between the registers.
$(eval $(call netlist_equiv,tile-eco,gvd_tile,build/eco/gvd_tile/final.v,clk_core,,,$(gvd_tile_eco_RTL),build/eco/gvd_tile/synth/stages,gvd_tile_eco,rst_core_n))

# PICTURE
# The south edge of the ECO tile with the flag's cells and nets highlighted, for the run record.
.PHONY: tile-eco-picture
tile-eco-picture: build/eco/gvd_tile/eco.odb flow/tile/clipped_picture.tcl
	awk '$$2 ~ /^spare_core_/ {print $$2}' build/eco/gvd_tile/reports/clipped_eco.txt > build/eco/gvd_tile/reports/clipped_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/eco/gvd_tile/final.def PICTURE_PNG=runs/gvd_tile_eco_south.png \
	    PICTURE_RESOLUTION=0.08 PICTURE_CELLS=build/eco/gvd_tile/reports/clipped_cells.txt \
	    openroad -gui -no_splash -threads 2 flow/tile/clipped_picture.tcl > build/eco/gvd_tile/logs/picture.log 2>&1 \
	    || (tail -30 build/eco/gvd_tile/logs/picture.log; exit 1)
