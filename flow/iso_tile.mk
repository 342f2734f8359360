TILE_CONFIG := flow/iso_tile/config.mk
TILE_WORK ?= build/iso_tile
TILE_RTL ?= rtl/iso_pkg.sv rtl/iso_clock_gate.sv rtl/iso_tower_store.sv rtl/iso_annulus_mask.sv \
	rtl/iso_adder_tree.sv rtl/iso_tile.sv
TILE_RESULTS = $(TILE_WORK)/results/asap7/iso_tile/base
TILE_VIEWS = $(TILE_WORK)/views
TILE_ABSTRACT_STAGE ?= 6_final

tile_flow = $(call orfs,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RTL),$(DONT_USE_CELLS))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-image tile-route-image
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-abstract: $(TILE_VIEWS)/iso_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/iso_tile_$(corner).lib)
tile-image: $(TILE_WORK)/images/iso_tile_place.png
tile-route-image: doc/images/iso_tile_route.png

# SYNTHESIS
$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) constraints/iso_tile.sdc $(TILE_CONFIG)
	$(call orfs,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RTL),$(SYNTH_DONT_USE_CELLS)) clean_synth
	$(call orfs,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RTL),$(SYNTH_DONT_USE_CELLS)) synth

# FLOORPLAN
$(TILE_WORK)/floorplan/iso_tile.def: $(TILE_RESULTS)/1_synth.odb flow/floorplan/tile_floorplan.py
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -python -exit flow/floorplan/tile_floorplan.py $< $@ \
		2>&1 | tee $(TILE_WORK)/floorplan/tile_floorplan.log

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_WORK)/floorplan/iso_tile.def flow/scripts/scan_swap.tcl flow/iso_tile/pdn.tcl
	$(tile_flow) do-floorplan

# PLACEMENT
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl flow/iso_tile/scan_chains.tcl
	$(tile_flow) do-place

# CLOCK TREE
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb flow/iso_tile/pre_cts.tcl flow/iso_tile/post_cts.tcl
	$(tile_flow) do-cts

# ROUTING
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb
	$(tile_flow) do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(tile_flow) do-finish
	$(tile_flow) do-gds

# VIEWS
# Each corner's Liberty is written in a session of its own, since a session with several corners gives
# every view the slow clock to output.
corner_libs = $(shell $(tile_flow) print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: *//')

$(TILE_VIEWS)/iso_tile_ss.lib: VIEW_LIBS = $(call corner_libs,WC)
$(TILE_VIEWS)/iso_tile_tt.lib: VIEW_LIBS = $(call corner_libs,TC)
$(TILE_VIEWS)/iso_tile_ff.lib: VIEW_LIBS = $(call corner_libs,BC)
$(TILE_VIEWS)/iso_tile_%.lib: $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb flow/scripts/write_views.tcl constraints/iso_tile.sdc
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_LIBS="$(VIEW_LIBS)" VIEW_SDC=constraints/iso_tile.sdc VIEW_LIB=$@ \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -exit flow/scripts/write_views.tcl \
		2>&1 | tee $(@:.lib=.log)

$(TILE_VIEWS)/iso_tile.lef: $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb flow/scripts/write_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$< VIEW_LEF=$@ $(OPENROAD) -no_init -exit flow/scripts/write_views.tcl 2>&1 | tee $(@:.lef=_lef.log)

# PICTURE
$(TILE_WORK)/images/iso_tile_place.png: $(TILE_RESULTS)/3_place.odb flow/scripts/save_image.tcl
	mkdir -p $(@D)
	IMAGE_DB=$< IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/scripts/save_image.tcl

# ROUTED PICTURE
# The GUI writes full colour. A 32-colour palette keeps the picture for the documents near 150 KB.
doc/images/iso_tile_route.png: $(TILE_RESULTS)/6_final.odb flow/iso_tile/route_image.tcl
	mkdir -p $(@D) $(TILE_WORK)/images
	IMAGE_DB=$< IMAGE_FILE=$(abspath $(TILE_WORK)/images/iso_tile_route.png) IMAGE_PIXELS=600 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/iso_tile/route_image.tcl
	convert $(TILE_WORK)/images/iso_tile_route.png -colors 32 PNG8:$@
