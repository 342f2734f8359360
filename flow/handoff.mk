HANDOFF ?= build/handoff
FINAL_STAGE := 6_final
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
HANDOFF_TILE = $(HANDOFF)/iso_tile
HANDOFF_TOP = $(HANDOFF)/hallstatt_iso
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# HAND-OFF VIEWS
# Every view of both levels, from the finished databases and the committed constraints. With HANDOFF_REBUILD=0
# the views are written from the databases under TILE_WORK and TOP_WORK as they stand, and no flow is run.
HANDOFF_REBUILD ?= 1

handoff_views = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_lvs.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef \
	$(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-tile handoff-top handoff-tile-database handoff-top-database handoff-check handoff-report signoff
handoff: handoff-tile handoff-top
handoff-tile: $(call handoff_views,$(HANDOFF_TILE),iso_tile)
handoff-top: $(call handoff_views,$(HANDOFF_TOP),hallstatt_iso)

# Every view depends on these, so each make handoff writes the views again.
# The three corners' views are written side by side, each in a session of its own.
handoff-tile-database:
ifeq ($(HANDOFF_REBUILD),1)
	$(MAKE) tile-final TILE_ABSTRACT_STAGE=$(FINAL_STAGE)
	$(MAKE) -j3 tile-abstract TILE_ABSTRACT_STAGE=$(FINAL_STAGE)
endif

handoff-top-database: handoff-tile-database
ifeq ($(HANDOFF_REBUILD),1)
	$(MAKE) top-final TILE_ABSTRACT_STAGE=$(FINAL_STAGE)
endif

# SESSIONS
# $(call handoff_session,LOG,COMMAND) runs one OpenROAD session, logs its time and shows the log's end on failure.
handoff_session = mkdir -p $(dir $(1)) && start=$$SECONDS && \
	{ $(2) > $(1) 2>&1 || { tail -20 $(1); echo "failed, see $(1)"; rm -f $@; exit 1; }; } && \
	echo "$(notdir $(1)): $$((SECONDS - start)) s" | tee -a $(1)

corner_name = $(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))
handoff_libs = $(call corner_libs,$(call corner_name,$(1)))

# SHIFT LIBERTY
# ASAP7's clock gate has a falling arc with the condition ENA or SE. With scan_en held at 1 OpenSTA disables
# the gate's unconditioned arc, and the registers behind it get no clock. Shift sessions read copies of the
# sequential files with that condition removed, as sign-off and the flat timing do.
HANDOFF_SEQUENTIAL = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_*_nldm_2*.lib))
HANDOFF_SHIFT_LIBERTY = $(addprefix $(HANDOFF)/liberty/,$(notdir $(HANDOFF_SEQUENTIAL)))
shift_libs = $(foreach lib,$(call handoff_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF)/liberty/$(notdir $(lib)),$(lib)))
mode_libs = $(if $(filter shift,$(1)),$(call shift_libs,$(2)),$(call handoff_libs,$(2)))

$(HANDOFF)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	! cmp -s $< $@.part || { echo "no clock gate condition found in $<"; exit 1; }
	mv $@.part $@

# TILE
$(HANDOFF_TILE)/iso_tile.gds: handoff-tile-database
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/$(FINAL_STAGE).gds $@

$(HANDOFF_TILE)/iso_tile.lef $(HANDOFF_TILE)/iso_tile.v $(HANDOFF_TILE)/iso_tile_lvs.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/iso_tile_$(corner).spef) &: \
		handoff-tile-database flow/scripts/write_handoff.tcl
	$(call handoff_session,$(HANDOFF_TILE)/logs/write_handoff.log,HANDOFF_DB=$(TILE_RESULTS)/$(FINAL_STAGE).odb \
		HANDOFF_DIR=$(HANDOFF_TILE) HANDOFF_NAME=iso_tile HANDOFF_LIBS="$(call handoff_libs,tt)" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit flow/scripts/write_handoff.tcl)

# The tile's models are the views that the top was built and signed off with, written from the final
# database one corner a session (flow/iso_tile.mk).
$(HANDOFF_TILE)/iso_tile_%.lib: handoff-tile-database
	mkdir -p $(@D)
	cp $(TILE_VIEWS)/iso_tile_$*.lib $@

$(HANDOFF_TILE)/iso_tile_%.sdc: handoff-tile-database $(HANDOFF_TILE)/iso_tile_ss.spef $(HANDOFF_SHIFT_LIBERTY) \
		flow/scripts/handoff_sdc.tcl constraints/iso_tile.sdc constraints/mode_func.sdc constraints/mode_shift.sdc
	$(call handoff_session,$(HANDOFF_TILE)/logs/sdc_$*.log,HANDOFF_DB=$(TILE_RESULTS)/$(FINAL_STAGE).odb \
		HANDOFF_NAME=iso_tile HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		HANDOFF_LIBS="$(call mode_libs,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))" \
		HANDOFF_SPEF=$(HANDOFF_TILE)/iso_tile_$(word 2,$(subst _, ,$*)).spef \
		HANDOFF_SDC="constraints/mode_$(word 1,$(subst _, ,$*)).sdc constraints/iso_tile.sdc" HANDOFF_OUT=$@ \
		$(OPENROAD) -no_init -exit flow/scripts/handoff_sdc.tcl)

# TOP
# The top's GDS already holds the tiles, merged by the flow's GDS step.
$(HANDOFF_TOP)/hallstatt_iso.gds: handoff-top-database
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/$(FINAL_STAGE).gds $@

$(HANDOFF_TOP)/hallstatt_iso.lef $(HANDOFF_TOP)/hallstatt_iso.v $(HANDOFF_TOP)/hallstatt_iso_lvs.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/hallstatt_iso_$(corner).spef) &: \
		handoff-top-database flow/scripts/write_handoff.tcl $(HANDOFF_TILE)/iso_tile_tt.lib
	$(call handoff_session,$(HANDOFF_TOP)/logs/write_handoff.log,HANDOFF_DB=$(TOP_RESULTS)/$(FINAL_STAGE).odb \
		HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_NAME=hallstatt_iso \
		HANDOFF_LIBS="$(call handoff_libs,tt) $(HANDOFF_TILE)/iso_tile_tt.lib" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit flow/scripts/write_handoff.tcl)

# The tiles are read from their own models of the same corner. The top's range at its pins is what the
# chip's neighbours give: the SDC's BUFx2 driving up to about 10 fF of chip wire reaches 80 ps at SS, and
# the clock keeps the clock slew limit of 60 ps.
TOP_VIEW_LIMITS = * 80
$(HANDOFF_TOP)/hallstatt_iso_%.lib: handoff-top-database $(HANDOFF_TILE)/iso_tile_%.lib flow/scripts/write_views.tcl \
		flow/scripts/view_tables.tcl flow/scripts/view_tables.py constraints/hallstatt_iso.sdc
	mkdir -p $(@D)/work
	$(call handoff_session,$(HANDOFF_TOP)/logs/model_$*.log,VIEW_DB=$(TOP_RESULTS)/$(FINAL_STAGE).odb \
		VIEW_LIBS="$(call handoff_libs,$*) $(HANDOFF_TILE)/iso_tile_$*.lib" VIEW_SDC=constraints/hallstatt_iso.sdc \
		VIEW_LIB=$(@D)/work/$(@F) $(VIEW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_init -exit flow/scripts/write_views.tcl)
	$(call handoff_session,$(HANDOFF_TOP)/logs/model_tables_$*.log,VIEW_DB=$(TOP_RESULTS)/$(FINAL_STAGE).odb \
		VIEW_LIBS="$(call handoff_libs,$*) $(HANDOFF_TILE)/iso_tile_$*.lib" VIEW_LIB=$(@D)/work/$(@F) \
		VIEW_TABLES=$(@D)/work/$(@F:.lib=.tsv) $(VIEW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_init -exit flow/scripts/view_tables.tcl)
	$(call handoff_session,$(HANDOFF_TOP)/logs/model_liberty_$*.log,$(VIEW_SETTINGS) python3 flow/scripts/view_tables.py \
		--lib $(@D)/work/$(@F) --tables $(@D)/work/$(@F:.lib=.tsv) --limits "$(TOP_VIEW_LIMITS)")
	mv $(@D)/work/$(@F) $@

$(HANDOFF_TOP)/hallstatt_iso_%.sdc: handoff-top-database $(HANDOFF_TOP)/hallstatt_iso_ss.spef $(HANDOFF_SHIFT_LIBERTY) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/iso_tile_$(corner).lib) flow/scripts/handoff_sdc.tcl \
		constraints/hallstatt_iso.sdc constraints/mode_func.sdc constraints/mode_shift.sdc
	$(call handoff_session,$(HANDOFF_TOP)/logs/sdc_$*.log,HANDOFF_DB=$(TOP_RESULTS)/$(FINAL_STAGE).odb \
		HANDOFF_NAME=hallstatt_iso HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		HANDOFF_LIBS="$(call mode_libs,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
		$(HANDOFF_TILE)/iso_tile_$(word 2,$(subst _, ,$*)).lib" \
		HANDOFF_SPEF=$(HANDOFF_TOP)/hallstatt_iso_$(word 2,$(subst _, ,$*)).spef \
		HANDOFF_SDC="constraints/mode_$(word 1,$(subst _, ,$*)).sdc constraints/hallstatt_iso.sdc" HANDOFF_OUT=$@ \
		$(OPENROAD) -no_init -exit flow/scripts/handoff_sdc.tcl)

# CHECKS AND REPORT
# Neither runs inside make handoff, so that make signoff reaches its sign-off steps whatever they find.
handoff-check:
	scripts/check_views.sh --jobs $(NUM_CORES) --out $(HANDOFF)/check $(HANDOFF)

HANDOFF_RUN ?=
handoff-report:
	scripts/vt_insertion_report.sh --tile-db $(TILE_RESULTS)/$(FINAL_STAGE).odb --top-db $(TOP_RESULTS)/$(FINAL_STAGE).odb \
		--handoff $(HANDOFF) --out $(HANDOFF)/report --jobs $(NUM_CORES) $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")

# SIGN-OFF
# Every level from a clean checkout to GDS, then the command's sign-off and the project's own checks.
signoff: handoff
	NUM_CORES=$(NUM_CORES) flow/signoff.sh
