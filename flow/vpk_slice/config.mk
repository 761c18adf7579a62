export DESIGN_NAME = vpk_slice
export DESIGN_NICKNAME = vpk_slice
export PLATFORM = asap7

# inputs: the netlist and constraints come from the project's own make rules
export SDC_FILE = $(VPK_ROOT)/constraints/vpk_slice_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# corners: setup at SS, hold at FF; the macros have one typical view for both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: 62% of the core in cells, taps and macros at placement
export DIE_AREA = 0 0 132.192 56.43
export CORE_AREA = 0.54 0.54 131.652 55.89
export FOOTPRINT_TCL = $(VPK_ROOT)/flow/vpk_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(VPK_ROOT)/flow/vpk_slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VPK_ROOT)/flow/vpk_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(VPK_ROOT)/flow/vpk_slice/taps.tcl
export PDN_TCL = $(VPK_ROOT)/flow/vpk_slice/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VPK_ROOT)/flow/vpk_slice/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, routing and stream out, kept apart so that their changes leave the placement
include $(VPK_ROOT)/flow/vpk_slice/route.mk
