TILE_CONFIG := flow/iso_tile/config.mk
TILE_WORK ?= build/iso_tile
TILE_RTL ?= rtl/iso_pkg.sv rtl/iso_clock_gate.sv rtl/iso_tower_store.sv rtl/iso_annulus_mask.sv \
	rtl/iso_adder_tree.sv rtl/iso_tile.sv
TILE_RESULTS = $(TILE_WORK)/results/asap7/iso_tile/base
TILE_VIEWS = $(TILE_WORK)/views
TILE_STAMPS = $(TILE_WORK)/stamps
TILE_ABSTRACT_STAGE ?= 6_final

tile_flow = $(call orfs,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RTL),$(DONT_USE_CELLS))

# STAMPS
# A step is remade when its stamp changes. The database it reads is an order-only prerequisite, built first
# only when it is missing, so a stage remade from unchanged inputs leaves the next one alone.
TILE_SYNTH_STAMP := $(call stamp,$(TILE_STAMPS)/1_synth,$(TILE_CONFIG),synth,$(TILE_RTL) $(flow_files), \
	TILE_RTL $(flow_variables))
TILE_FLOORPLAN_STAMP := $(call stamp,$(TILE_STAMPS)/2_floorplan,$(TILE_CONFIG),floorplan, \
	$(TILE_SYNTH_STAMP) flow/floorplan/tile_floorplan.py)
TILE_PLACE_STAMP := $(call stamp,$(TILE_STAMPS)/3_place,$(TILE_CONFIG),place,$(TILE_FLOORPLAN_STAMP))
TILE_CTS_STAMP := $(call stamp,$(TILE_STAMPS)/4_cts,$(TILE_CONFIG),cts,$(TILE_PLACE_STAMP))
TILE_ROUTE_STAMP := $(call stamp,$(TILE_STAMPS)/5_route,$(TILE_CONFIG),route,$(TILE_CTS_STAMP))
TILE_FINAL_STAMP := $(call stamp,$(TILE_STAMPS)/6_final,$(TILE_CONFIG),final,$(TILE_ROUTE_STAMP))
TILE_VIEWS_STAMP := $(call stamp,$(TILE_STAMPS)/views,$(TILE_CONFIG),, \
	$(TILE_STAMPS)/$(TILE_ABSTRACT_STAGE) flow/scripts/write_views.tcl flow/scripts/view_tables.tcl \
	flow/scripts/view_tables.py constraints/iso_tile.sdc,TILE_ABSTRACT_STAGE VIEW_SETTINGS TILE_VIEW_LIMITS TILE_OUTPUT_LIMIT)
TILE_IMAGE_STAMP := $(call stamp,$(TILE_STAMPS)/place_image,$(TILE_CONFIG),, \
	$(TILE_PLACE_STAMP) flow/scripts/save_image.tcl)
TILE_ROUTE_IMAGE_STAMP := $(call stamp,$(TILE_STAMPS)/route_image,$(TILE_CONFIG),, \
	$(TILE_FINAL_STAMP) flow/iso_tile/route_image.tcl)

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
$(TILE_RESULTS)/1_synth.odb: $(TILE_SYNTH_STAMP)
	$(call orfs,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RTL),$(SYNTH_DONT_USE_CELLS)) clean_synth
	$(call orfs,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RTL),$(SYNTH_DONT_USE_CELLS)) synth

# FLOORPLAN
$(TILE_WORK)/floorplan/iso_tile.def: $(TILE_FLOORPLAN_STAMP) | $(TILE_RESULTS)/1_synth.odb
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -python -exit flow/floorplan/tile_floorplan.py $| $@ \
		2>&1 | tee $(TILE_WORK)/floorplan/tile_floorplan.log

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_FLOORPLAN_STAMP) | $(TILE_WORK)/floorplan/iso_tile.def
	$(tile_flow) do-floorplan

# PLACEMENT
$(TILE_RESULTS)/3_place.odb: $(TILE_PLACE_STAMP) | $(TILE_RESULTS)/2_floorplan.odb
	$(tile_flow) do-place

# CLOCK TREE
$(TILE_RESULTS)/4_cts.odb: $(TILE_CTS_STAMP) | $(TILE_RESULTS)/3_place.odb
	$(tile_flow) do-cts

# ROUTING
$(TILE_RESULTS)/5_route.odb: $(TILE_ROUTE_STAMP) | $(TILE_RESULTS)/4_cts.odb
	$(tile_flow) do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_FINAL_STAMP) | $(TILE_RESULTS)/5_route.odb
	$(tile_flow) do-finish
	$(tile_flow) do-gds

$(TILE_RESULTS)/6_final.odb: | $(TILE_RESULTS)/6_final.gds ;

# VIEWS
# Each corner's Liberty is written in a session of its own, since a session with several corners gives
# every view the slow clock to output.
corner_libs = $(shell $(tile_flow) print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: *//')

$(TILE_VIEWS)/iso_tile_ss.lib: VIEW_LIBS = $(call corner_libs,WC)
$(TILE_VIEWS)/iso_tile_tt.lib: VIEW_LIBS = $(call corner_libs,TC)
$(TILE_VIEWS)/iso_tile_ff.lib: VIEW_LIBS = $(call corner_libs,BC)

# Each check is a table over the slews at the data pin and at the clock pin, at the libraries' breakpoints up
# to the pin's limit, which the view carries as its max_transition: 160 ps on the load buses, which are
# planned under 100 ps at the tile pins, the libraries' 320 ps on the other inputs, and on the clock 60 ps,
# the clock slew limit. write_timing_model gives the pins and loads, at reference slews of 40 and 20 ps.
# An output's arcs hold the load at the pin behind the tile's own wire, while the top's delay calculator
# takes them at the effective capacitance of its net. On run 27's top the outputs read up to 13.8 ps of
# setup too much at FF on nets of up to 40.8 fF and at most 0.6 ps on nets up to 15 fF, so the outputs
# carry 15 fF as their max_capacitance.
VIEW_SETTINGS = VIEW_DATA_SLEWS="5 10 20 40 80 160 320" VIEW_CLOCK_SLEWS="5 10 20 40 60" VIEW_REFERENCE_SLEWS="40 20"
TILE_VIEW_LIMITS = load_* 160 * 320
TILE_OUTPUT_LIMIT = 15
view_tables = $(1) $(OPENROAD) -no_init -exit flow/scripts/view_tables.tcl 2>&1 | tee -a $(3) && \
	$(1) python3 flow/scripts/view_tables.py --lib $(2) --tables $(2:.lib=.tsv) --limits "$(4)" $(5) 2>&1 | tee -a $(3)

$(TILE_VIEWS)/iso_tile_%.lib: $(TILE_VIEWS_STAMP) | $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb
	mkdir -p $(@D)/work
	VIEW_DB=$| VIEW_LIBS="$(VIEW_LIBS)" VIEW_SDC=constraints/iso_tile.sdc VIEW_LIB=$(@D)/work/$(@F) $(VIEW_SETTINGS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -exit flow/scripts/write_views.tcl \
		2>&1 | tee $(@:.lib=.log)
	$(call view_tables,VIEW_DB=$| VIEW_LIBS="$(VIEW_LIBS)" VIEW_LIB=$(@D)/work/$(@F) VIEW_TABLES=$(@D)/work/$(@F:.lib=.tsv) \
		$(VIEW_SETTINGS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7,$(@D)/work/$(@F),$(@:.lib=.log),$(TILE_VIEW_LIMITS), \
		--output-limit $(TILE_OUTPUT_LIMIT))
	mv $(@D)/work/$(@F) $@

$(TILE_VIEWS)/iso_tile.lef: $(TILE_VIEWS_STAMP) | $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb
	mkdir -p $(@D)
	VIEW_DB=$| VIEW_LEF=$@ $(OPENROAD) -no_init -exit flow/scripts/write_views.tcl 2>&1 | tee $(@:.lef=_lef.log)

# PICTURE
$(TILE_WORK)/images/iso_tile_place.png: $(TILE_IMAGE_STAMP) | $(TILE_RESULTS)/3_place.odb
	mkdir -p $(@D)
	IMAGE_DB=$| IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/scripts/save_image.tcl

# ROUTED PICTURE
# The GUI writes full colour. A 32-colour palette keeps the picture for the documents near 150 KB.
doc/images/iso_tile_route.png: $(TILE_ROUTE_IMAGE_STAMP) | $(TILE_RESULTS)/6_final.odb
	mkdir -p $(@D) $(TILE_WORK)/images
	IMAGE_DB=$| IMAGE_FILE=$(abspath $(TILE_WORK)/images/iso_tile_route.png) IMAGE_PIXELS=600 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/iso_tile/route_image.tcl
	convert $(TILE_WORK)/images/iso_tile_route.png -colors 32 PNG8:$@
