PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = iso_tile
export DESIGN_NICKNAME = iso_tile
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/iso_tile.sdc
export TILE_SDC = $(SDC_FILE)

# LIBRARIES
# RVT comes first, so flops, ties and clock buffers are RVT. The Makefile keeps SLVT out of synthesis.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# The kit's full adder cells made ripple chains 650 ps too slow at SS, so ABC builds the adders from gates.
# Its area script maps for delay and left the adder tree 115 ps to spare at synthesis, where the speed
# script missed by 35 ps. It costs 20% more cell area, and the cells stay 79% RVT.
export ABC_CLOCK_PERIOD_IN_PS = 892
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# FLOORPLAN
export FLOORPLAN_DEF = $(WORK_HOME)/floorplan/iso_tile.def
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT)/flow/iso_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/iso_tile/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/iso_tile/supplies.tcl

# CLOCK TREE
# BUFx16f in the root and branches, with the wire setting in pre_cts.tcl, took about 50 ps off the insertion
# delay of a BUFx4 to BUFx12 tree at global route. CTS_ARGS replaces the flow's own arguments, so the stock
# ones are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_R \
	-buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
export PRE_CTS_TCL = $(PROJECT)/flow/iso_tile/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/iso_tile/post_cts.tcl
# Hold is repaired at both corners with 20 ps in hand, since flat timing at the top reads hold inside a tile
# a few picoseconds worse than the tile alone.
export HOLD_SLACK_MARGIN = 20

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/iso_tile/supplies.tcl
export POST_FILLCELL_TCL = $(PROJECT)/flow/iso_tile/fill.tcl
