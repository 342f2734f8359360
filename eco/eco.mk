METAL_WORK = build/eco
METAL_SOURCES = $(METAL_WORK)/src
METAL_STAMPS = $(METAL_WORK)/stamps
METAL_PATCHES = $(sort $(wildcard eco/*.patch))
METAL_RTL = $(addprefix $(METAL_SOURCES)/,$(TOP_RTL))
METAL_SYNTH_RESULTS = $(METAL_WORK)/synth/results/asap7/hallstatt_iso/base
METAL_RESULTS = $(TOP_WORK)/results/asap7/hallstatt_iso/eco
METAL_PLAN = $(METAL_WORK)/plan.txt
METAL_REPORT = $(METAL_WORK)/metal_eco.txt
METAL_SLACK = $(METAL_WORK)/metal_eco_slack.txt
METAL_USED_SPARES = $(METAL_WORK)/used_spares.txt
METAL_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)
BASE_MANIFEST = base/manifest.json
BASE_DATABASES = iso_tile=$(TILE_RESULTS)/6_final.def,$(TILE_RESULTS)/6_final.gds,all \
	hallstatt_iso=$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/6_final.gds

# The change is made once the base is closed and has its manifest; until then the release is the base.
METAL_ACTIVE = $(if $(wildcard $(BASE_MANIFEST)),$(METAL_PATCHES))
TOP_RELEASE_RESULTS = $(if $(METAL_ACTIVE),$(METAL_RESULTS),$(TOP_RESULTS))

eco_flow = $(top_flow) FLOW_VARIANT=eco PROJECT_FLOW=$(abspath flow) ECO_PLAN=$(abspath $(METAL_PLAN)) \
	ECO_REPORT=$(abspath $(METAL_REPORT)) ECO_USED_SPARES=$(abspath $(METAL_USED_SPARES))

# STAMPS
METAL_SOURCES_STAMP := $(call stamp,$(METAL_STAMPS)/sources,$(TOP_CONFIG),,$(METAL_PATCHES) $(TOP_RTL) \
	$(wildcard tb/* model/*.py tests/cases/*))
METAL_SYNTH_STAMP := $(call stamp,$(METAL_STAMPS)/synth,$(TOP_CONFIG),synth,$(METAL_SOURCES_STAMP) $(top_tile_views) \
	$(flow_files),TOP_TILE_VIEWS $(flow_variables))
METAL_PLAN_STAMP := $(call stamp,$(METAL_STAMPS)/plan,$(TOP_CONFIG),,$(METAL_SYNTH_STAMP) $(TOP_SYNTH_STAMP) \
	scripts/eco_plan.py)
METAL_ROUTE_STAMP := $(call stamp,$(METAL_STAMPS)/route,$(TOP_CONFIG),,$(METAL_PLAN_STAMP) $(TOP_FINAL_STAMP) \
	eco/metal_eco.tcl eco/eco_slack.tcl flow/hallstatt_iso/eco_procs.tcl)
METAL_FINAL_STAMP := $(call stamp,$(METAL_STAMPS)/final,$(TOP_CONFIG),final,$(METAL_ROUTE_STAMP))

.PHONY: eco-sources eco-synth eco-plan eco eco-final eco-image base-manifest base-check
eco-sources: $(METAL_SOURCES)/rtl/iso_config.sv
eco-synth: $(METAL_SYNTH_RESULTS)/1_2_yosys.v
eco-plan: $(METAL_PLAN)
eco: $(METAL_RESULTS)/6_1_fill.odb
eco-final: $(METAL_RESULTS)/6_final.gds
eco-image: $(METAL_WORK)/images/hallstatt_iso_eco.png $(METAL_WORK)/images/hallstatt_iso_eco_config.png

# SOURCES
# The change's RTL and tests are patches of a copy, so the base's own sources stay as they are.
$(METAL_SOURCES)/rtl/iso_config.sv: $(METAL_SOURCES_STAMP)
	rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES)
	cp -r rtl tb model tests $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCES) < $$patch || exit 1; done

# SYNTHESIS
$(METAL_SYNTH_RESULTS)/1_2_yosys.v: $(METAL_SYNTH_STAMP) | $(METAL_SOURCES)/rtl/iso_config.sv $(TOP_VIEWS)
	$(call orfs,$(TOP_CONFIG),$(METAL_WORK)/synth,$(METAL_RTL),$(SYNTH_DONT_USE_CELLS)) \
		TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) clean_synth
	$(call orfs,$(TOP_CONFIG),$(METAL_WORK)/synth,$(METAL_RTL),$(SYNTH_DONT_USE_CELLS)) \
		TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) synth

# PLAN
$(METAL_PLAN): $(METAL_PLAN_STAMP) | $(METAL_SYNTH_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.odb
	python3 scripts/eco_plan.py $(TOP_RESULTS)/1_2_yosys.v $(METAL_SYNTH_RESULTS)/1_2_yosys.v $@ $(METAL_LIBERTY)

# PATCH ON THE BASE
# The base's final database, constraints and extraction are copied in as this variant's start.
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_ROUTE_STAMP) | $(METAL_PLAN) $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.odb $(@D)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/6_0_base.sdc
	cp $(TOP_RESULTS)/6_final.spef $(@D)/6_0_base.spef
	$(eco_flow) RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal_eco run

$(METAL_RESULTS)/6_final.gds: $(METAL_FINAL_STAMP) | $(METAL_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_final.gds
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(eco_flow) do-6_report elapsed
	$(eco_flow) do-gds
	$(eco_flow) RUN_SCRIPT=$(abspath eco/eco_slack.tcl) RUN_LOG_NAME_STEM=6_2_eco_slack ECO_SLACK=$(abspath $(METAL_SLACK)) run

$(METAL_RESULTS)/6_final.odb: | $(METAL_RESULTS)/6_final.gds ;

# PICTURE
# The changed top, routed, with the spare clusters in one colour and the change's new nets in another.
$(METAL_WORK)/images/hallstatt_iso_eco.png: $(METAL_FINAL_STAMP) flow/hallstatt_iso/save_image.tcl | $(METAL_RESULTS)/6_final.odb
	mkdir -p $(@D)
	IMAGE_DB=$| IMAGE_FILE=$@ IMAGE_WIDTH=900 IMAGE_ROUTING=1 IMAGE_MARKS=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) \
		-no_init -gui -exit flow/hallstatt_iso/save_image.tcl

# The west end of the spine, where the configuration registers and their spare clusters are, without the
# other nets' wires, which would hide the marks.
$(METAL_WORK)/images/hallstatt_iso_eco_config.png: $(METAL_FINAL_STAMP) flow/hallstatt_iso/save_image.tcl | $(METAL_RESULTS)/6_final.odb
	mkdir -p $(@D)
	IMAGE_DB=$| IMAGE_FILE=$@ IMAGE_WIDTH=1000 IMAGE_MARKS=1 IMAGE_AREA="0 150 110 185" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/hallstatt_iso/save_image.tcl

# BASE MANIFEST
# Written once, when the base is closed, and compared with every rebuilt base before the change is made.
base-manifest: | $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	mkdir -p $(dir $(BASE_MANIFEST))
	$(PYTHON_EXE) scripts/base_manifest.py write $(BASE_MANIFEST) $(BASE_DATABASES)

base-check: | $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/base_manifest.py check $(BASE_MANIFEST) $(BASE_DATABASES)
