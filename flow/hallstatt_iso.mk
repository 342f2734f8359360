TOP_CONFIG := flow/hallstatt_iso/config.mk
TOP_WORK ?= build/hallstatt_iso
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_RESULTS = $(TOP_WORK)/results/asap7/hallstatt_iso/base
TOP_FLOORPLAN = $(TOP_WORK)/floorplan
TOP_SOURCES = signoff/hallstatt_iso_sources.toml
TOP_VIEWS = $(TOP_TILE_VIEWS)/iso_tile.lef $(TOP_TILE_VIEWS)/iso_tile_ss.lib $(TOP_TILE_VIEWS)/iso_tile_ff.lib
TOP_STAMPS = $(TOP_WORK)/stamps

# SCAN
# Each tile chain is one link of the top's chains, weighted by its share of the tile's flops.
TILE_NETLIST = $(TILE_RESULTS)/1_2_yosys.v
TILE_CHAIN_LENGTH = $(if $(wildcard $(TILE_NETLIST)),$(shell echo $$(( $$(grep -c '^ *DFFHQN' $(TILE_NETLIST)) / 4 ))),500)

top_flow = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RTL),$(DONT_USE_CELLS)) TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	SCAN_BLOCK_CHAIN_LENGTH=$(TILE_CHAIN_LENGTH)

# STAMPS
# The top reads the tile's views, and its GDS at the final stage. Views from elsewhere count by content,
# the tile's own by their stamp. The scan chain length is left out, since it follows from the tile's netlist,
# which the views' stamp covers. ECO settings given to make count from the route stage on.
top_tile_views = $(if $(filter $(abspath $(TILE_VIEWS)),$(abspath $(TOP_TILE_VIEWS))),$(TILE_VIEWS_STAMP),$(TOP_VIEWS))
TOP_SYNTH_STAMP := $(call stamp,$(TOP_STAMPS)/1_synth,$(TOP_CONFIG),synth, \
	$(TOP_RTL) $(top_tile_views) $(flow_files),TOP_RTL TOP_TILE_VIEWS $(flow_variables))
TOP_FLOORPLAN_STAMP := $(call stamp,$(TOP_STAMPS)/2_floorplan,$(TOP_CONFIG),floorplan, \
	$(TOP_SYNTH_STAMP) flow/floorplan/top_floorplan.py)
TOP_SOURCES_STAMP := $(call stamp,$(TOP_STAMPS)/sources,$(TOP_CONFIG),, \
	$(TOP_FLOORPLAN_STAMP) flow/floorplan/bump_sources.py)
TOP_PLACE_STAMP := $(call stamp,$(TOP_STAMPS)/3_place,$(TOP_CONFIG),place,$(TOP_FLOORPLAN_STAMP))
TOP_CTS_STAMP := $(call stamp,$(TOP_STAMPS)/4_cts,$(TOP_CONFIG),cts,$(TOP_PLACE_STAMP))
TOP_ROUTE_STAMP := $(call stamp,$(TOP_STAMPS)/5_route,$(TOP_CONFIG),route,$(TOP_CTS_STAMP), \
	TOP_ROUTE_CORES $(filter ECO_%,$(.VARIABLES)))
TOP_FINAL_STAMP := $(call stamp,$(TOP_STAMPS)/6_final,$(TOP_CONFIG),final,$(TOP_ROUTE_STAMP) $(TILE_FINAL_STAMP))
TOP_IMAGE_STAMP := $(call stamp,$(TOP_STAMPS)/place_image,$(TOP_CONFIG),, \
	$(TOP_PLACE_STAMP) flow/hallstatt_iso/save_image.tcl)
TOP_ROUTE_IMAGE_STAMP := $(call stamp,$(TOP_STAMPS)/route_image,$(TOP_CONFIG),, \
	$(TOP_FINAL_STAMP) flow/hallstatt_iso/save_image.tcl)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-sources top-image
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SOURCES)
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-sources: $(TOP_SOURCES)
top-image: $(TOP_WORK)/images/hallstatt_iso_place.png $(TOP_WORK)/images/hallstatt_iso_route.png

# SYNTHESIS
# The tile is a black box here, read from its Liberty.
$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_STAMP) | $(TOP_VIEWS)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RTL),$(SYNTH_DONT_USE_CELLS)) \
		TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) clean_synth
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RTL),$(SYNTH_DONT_USE_CELLS)) \
		TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) synth

# FLOORPLAN
$(TOP_FLOORPLAN)/floorplan.mk: $(TOP_FLOORPLAN_STAMP) | $(TOP_RESULTS)/1_synth.odb
	mkdir -p $(@D)
	$(OPENROAD) -python -exit flow/floorplan/top_floorplan.py --db $| --out $(@D) > $(@D)/top_floorplan.log 2>&1 || \
		{ tail -5 $(@D)/top_floorplan.log; exit 1; }
	cat $(@D)/floorplan.txt

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOORPLAN_STAMP) | $(TOP_FLOORPLAN)/floorplan.mk
	$(top_flow) do-floorplan

$(TOP_SOURCES): $(TOP_SOURCES_STAMP) | $(TOP_RESULTS)/2_floorplan.odb
	$(OPENROAD) -python -exit flow/floorplan/bump_sources.py --db $| --out $@ > $(TOP_FLOORPLAN)/bump_sources.log 2>&1 || \
		{ tail -5 $(TOP_FLOORPLAN)/bump_sources.log; rm -f $@; exit 1; }
	tail -2 $(TOP_FLOORPLAN)/bump_sources.log

# PLACEMENT
$(TOP_RESULTS)/3_place.odb: $(TOP_PLACE_STAMP) | $(TOP_RESULTS)/2_floorplan.odb
	$(top_flow) do-place

# CLOCK TREE
$(TOP_RESULTS)/4_cts.odb: $(TOP_CTS_STAMP) | $(TOP_RESULTS)/3_place.odb
	$(top_flow) do-cts

# ROUTING
$(TOP_RESULTS)/5_route.odb: $(TOP_ROUTE_STAMP) | $(TOP_RESULTS)/4_cts.odb
	$(top_flow) NUM_CORES=$(TOP_ROUTE_CORES) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_FINAL_STAMP) | $(TOP_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.gds
	$(top_flow) do-finish
	$(top_flow) do-gds

$(TOP_RESULTS)/6_final.odb: | $(TOP_RESULTS)/6_final.gds ;

# PICTURE
$(TOP_WORK)/images/hallstatt_iso_place.png: $(TOP_IMAGE_STAMP) | $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	IMAGE_DB=$| IMAGE_FILE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/hallstatt_iso/save_image.tcl

# The routed picture is kept under 300 KB for the README.
$(TOP_WORK)/images/hallstatt_iso_route.png: $(TOP_ROUTE_IMAGE_STAMP) | $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	IMAGE_DB=$| IMAGE_FILE=$@ IMAGE_WIDTH=700 IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit \
		flow/hallstatt_iso/save_image.tcl
