export DESIGN_NAME = vpk_top
export DESIGN_NICKNAME = vpk_top
export PLATFORM = asap7

# inputs: the netlist and constraints come from the project's own make rules
export SDC_FILE = $(VPK_ROOT)/constraints/vpk_top_flow.sdc

# the slice's abstract and its timing views (SLICE_LEF, SLICE_LIB_SLOW and SLICE_LIB_FAST) come from make
export ADDITIONAL_LEFS = $(SLICE_LEF)

# corners: setup at SS, hold at FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(VPK_ROOT)/flow/vpk_top/rc.tcl

# floorplan: head band, foot band, gaps between slice rows and the spine column, in um
export HEAD_BAND = 88.02
export FOOT_BAND = 12
# the gaps between slice rows take as much of the 12 um allowed as whole rows give, since each row's
# registers and merge stage stand in the gaps beside it as well as in the column
export ROW_GAP = 11.88
export SPINE_COLUMN = 12
export CORE_ASPECT_RATIO = 1.3
export DIE_AREA = $(shell tclsh $(VPK_ROOT)/flow/vpk_top/outline.tcl die $(SLICE_LEF) $(HEAD_BAND) $(FOOT_BAND) $(ROW_GAP) $(SPINE_COLUMN) $(CORE_ASPECT_RATIO))
export CORE_AREA = $(shell tclsh $(VPK_ROOT)/flow/vpk_top/outline.tcl core $(SLICE_LEF) $(HEAD_BAND) $(FOOT_BAND) $(ROW_GAP) $(SPINE_COLUMN) $(CORE_ASPECT_RATIO))
export FOOTPRINT_TCL = $(VPK_ROOT)/flow/vpk_top/pins.tcl
export POST_FLOORPLAN_TCL = $(VPK_ROOT)/flow/scripts/scan_swap.tcl

# slices and keep-outs
export MACRO_PLACEMENT_TCL = $(VPK_ROOT)/flow/vpk_top/slices.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export ACCEPT_DEPTH = 28
export HEAD_CONTROL_FENCE = 90 16
# depth of the foot band that the last row's transport registers take, beside the column
export ROW_TRANSPORT_DEPTH = 5
# distance of the transport registers from the spine column, in the gaps
export ROW_TRANSPORT_OFFSET = 20
export POST_MACRO_PLACE_TCL = $(VPK_ROOT)/flow/vpk_top/regions.tcl
export TAPCELL_TCL = $(VPK_ROOT)/flow/vpk_top/taps.tcl
export PDN_TCL = $(VPK_ROOT)/flow/vpk_top/pdn.tcl

# placement
# the routability mode inflates the head band's cells and pushes them into the foot and the strips beside
# the slices, which stretches the dispatch and select nets over the whole die
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(VPK_ROOT)/flow/vpk_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(VPK_ROOT)/flow/vpk_top/place_repair.tcl

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and stream out, kept apart so that their changes leave the placement
include $(VPK_ROOT)/flow/vpk_top/route.mk
