# TOP (gvd_top)
# The RTL list is the sign-off design description's. The tiles are hardened: synthesis keeps each as an
# instance of gvd_tile, timed by the tile's own views, and the SRAMs are the kit's macros.

gvd_top_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gvd_top_PARAMS :=
gvd_top_RESETS := rst_core_n rst_fabric_n
gvd_top_SDC_FUNC := constraints/gvd_top.func.sdc
gvd_top_SDC_SHIFT := constraints/gvd_top.shift.sdc
gvd_top_BLACKBOXES := gvd_tile

# MACRO VIEWS
# The tile's LEF, Liberty and GDS are copied from its final stage, so that a rerun of the tile does not
# change them under a running top stage. TILE_VIEW_SOURCE=placed writes provisional views from the
# tile's placed database instead, for top runs made before the tile has final views.
TILE_VIEWS := build/gvd_top/tile_views
TILE_VIEW_SOURCE ?= final
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

gvd_top_MACRO_LEFS := $(SRAM_LEF) $(TILE_VIEWS)/gvd_tile.lef
gvd_top_MACRO_SLOW_LIBS := $(SRAM_LIB) $(TILE_VIEWS)/gvd_tile_ss.lib
gvd_top_MACRO_TYPICAL_LIBS := $(SRAM_LIB) $(TILE_VIEWS)/gvd_tile_tt.lib
gvd_top_MACRO_FAST_LIBS := $(SRAM_LIB) $(TILE_VIEWS)/gvd_tile_ff.lib
gvd_top_MACRO_GDS := $(TILE_VIEWS)/gvd_tile.gds
gvd_top_MACRO_FIGURES := $(TILE_VIEWS)/gvd_tile.spares
# The kit's SRAM is a placeholder without layout, so its cell stays empty in the GDS.
gvd_top_GDS_EMPTY := fakeregfile_128x64

ifeq ($(TILE_VIEW_SOURCE),placed)
$(TILE_VIEWS)/gvd_tile.lef $(TILE_VIEWS)/gvd_tile_ss.lib $(TILE_VIEWS)/gvd_tile_tt.lib $(TILE_VIEWS)/gvd_tile_ff.lib &: build/gvd_tile/placed.def flow/top/tile_abstract.tcl
	@mkdir -p $(TILE_VIEWS) build/gvd_top/logs
	cp build/gvd_tile/placed.odb $(TILE_VIEWS)/tile_placed.odb
	for corner in slow typical fast; do \
	    env TILE_VIEWS=$(TILE_VIEWS) TILE_DB=$(TILE_VIEWS)/tile_placed.odb TILE_SDC=$(gvd_tile_SDC_FUNC) VIEW_CORNER=$$corner \
	        $(PNR) flow/top/tile_abstract.tcl > build/gvd_top/logs/tile_abstract_$$corner.log 2>&1 \
	        || (tail -30 build/gvd_top/logs/tile_abstract_$$corner.log; exit 1); \
	done
	echo "provisional views from build/gvd_tile/placed.odb" > $(TILE_VIEWS)/source.txt
else
$(TILE_VIEWS)/%: build/gvd_tile/final/gvd_tile.lib.done
	@mkdir -p $(@D)
	cp build/gvd_tile/final/$* $@
	echo "views from build/gvd_tile/final" > $(TILE_VIEWS)/source.txt
endif

$(eval $(call level_flow,top,gvd_top,flow/top))

# LAYOUT PICTURES
# The top's own picture script hides the supply mesh above M5, which on this outline covers the strips.
.PHONY: top-pictures
top-pictures: build/gvd_top/reports/placed.png build/gvd_top/reports/final.png
build/gvd_top/reports/%.png: build/gvd_top/%.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	    MACRO_LEFS="$(gvd_top_MACRO_LEFS)" \
	    openroad -exit -no_splash -threads 2 flow/top/picture.tcl > build/gvd_top/logs/picture_$*.log 2>&1 \
	    || (tail -30 build/gvd_top/logs/picture_$*.log; exit 1)

TOP_PICTURE_RESOLUTION ?= 0.4

# The final DEF comes out of the final stage without a rule of its own; make must not take it for an
# intermediate file of the picture and delete it.
.PRECIOUS: build/gvd_top/final.def

ALL_LEVELS += top-final

# BUMP FEED POINTS
# The sign-off configuration takes the feed points of the present outline from the floorplan.
.PHONY: top-bumps
top-bumps: build/gvd_top/1_floorplan.odb
	python3 scripts/bump_sources.py build/gvd_top/floorplan_bumps.tcl signoff/gvd_top.toml
