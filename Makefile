SHELL := bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
# The top's detailed route is the longest step (over two hours on 8 threads), so it gets more.
TOP_ROUTE_CORES ?= 14
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# CELLS
# The platform's own list is replaced on the command line, so it is repeated here. DFFHQx4 has no scan twin,
# and SLVT is left to repair.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF* *_ASAP7_75t_SL

# ORFS RUNS
# $(call orfs,CONFIG,WORK,RTL,DONT_USE) runs the flow's Makefile on one level.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	VERILOG_FILES="$(abspath $(3))" DONT_USE_CELLS="$(4)" NUM_CORES=$(NUM_CORES)

# STAGE STAMPS
# $(call stamp,FILE,CONFIG,STAGE,INPUTS,VARIABLES) gives FILE, which flow/stamp.py rewrites only when the
# content of what a step reads changes: the settings of CONFIG up to STAGE, the scripts they name, INPUTS
# and the values of VARIABLES. The script runs while the recipe is expanded, so make -n runs it too, and the
# + has make read the stamp's date again. ADOPT_BUILD=1 keeps a build made before the stamps.
define stamp_rule
$(1): $(foreach input,$(4),$(if $(findstring /stamps/,$(input)),$(input))) FORCE
	+@$$(shell printf '%s\n' $(foreach name,$(5),'$(name)=$$(subst ','\'',$$($(name)))') | \
		python3 -S flow/stamp.py $$@ --config $(2) $(if $(3),--stage $(3) --flow $(FLOW_HOME)) \
		--inputs $(4) $(if $(ADOPT_BUILD),--adopt) \
		--scripts $(wildcard $(dir $(2))*.tcl flow/scripts/*.tcl flow/floorplan/*.py constraints/*.sdc) || echo false)
endef
stamp = $(eval $(stamp_rule))$(1)

# The flow's own scripts and the platform's settings count for synthesis, and so for every stage.
flow_files := $(wildcard $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.* $(FLOW_HOME)/platforms/asap7/*.* \
	$(FLOW_HOME)/platforms/asap7/openRoad/*.tcl $(FLOW_HOME)/platforms/asap7/openRoad/pdn/* \
	$(FLOW_HOME)/platforms/asap7/yoSys/*)

# Every variable given on the command line reaches each flow run through MAKEFLAGS. The project's own are
# counted where they are read, the ECO settings at the top's route, and all others at synthesis.
project_variables := TOP_ROUTE_CORES TILE_WORK TOP_WORK TILE_RTL TOP_RTL TILE_ABSTRACT_STAGE TOP_TILE_VIEWS ADOPT_BUILD HANDOFF HANDOFF_REBUILD HANDOFF_RUN
command_variables := $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
flow_variables := $(sort NUM_CORES FLOW_HOME OPENROAD DONT_USE_CELLS SYNTH_DONT_USE_CELLS \
	$(filter-out $(project_variables) ECO_%,$(command_variables)))

.PHONY: all FORCE
all: tile-final
FORCE:

include flow/iso_tile.mk
-include flow/hallstatt_iso.mk
include flow/handoff.mk

# TESTS
.PHONY: test
test:
	NUM_CORES=$(NUM_CORES) tests/ci.sh
