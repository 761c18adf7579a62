# hardened slice: synthesis, floorplan, placement, abstract and early sign-off
SLICE := vpk_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_SYNTH := $(BUILD)/synth_$(SLICE)/$(SLICE).v
SLICE_RESULTS := $(abspath $(SLICE_DIR))/results/asap7/$(SLICE)/base
SLICE_VT := RVT LVT
SLICE_MACROS := fakeregfile_128x64 fakeram7_64x28
SLICE_RTL ?= $(ROOT)/rtl/vpk_pkg.sv \
  $(filter-out $(ROOT)/rtl/vpk_slice.sv,$(wildcard $(ROOT)/rtl/vpk_slice_*.sv)) \
  $(wildcard $(ROOT)/rtl/vpk_mbist_collar.sv) \
  $(ROOT)/rtl/vpk_ram_data.sv $(ROOT)/rtl/vpk_ram_tag.sv $(ROOT)/rtl/vpk_clock_gate.sv \
  $(ROOT)/rtl/vpk_mode_register.sv $(ROOT)/rtl/vpk_slice.sv
SLICE_FLOORPLAN_HOOKS := $(addprefix $(ROOT)/flow/$(SLICE)/,config.mk pins.tcl macros.tcl taps.tcl pdn.tcl scan_swap.tcl) \
  $(ROOT)/flow/scripts/scan_swap.tcl $(wildcard $(ROOT)/constraints/$(SLICE)_*.sdc)
SLICE_PLACE_HOOKS := $(ROOT)/flow/$(SLICE)/scan_stitch.tcl $(ROOT)/flow/scripts/scan_stitch.tcl
SLICE_CTS_HOOKS := $(addprefix $(ROOT)/flow/$(SLICE)/,route.mk cts_pre.tcl cts_post.tcl)
SLICE_ROUTE_HOOKS := $(ROOT)/flow/$(SLICE)/global_route.tcl

# runs repeat exactly at this thread count
SLICE_THREADS := 8
SLICE_FLOW = $(call pnr_flow,$(ROOT)/flow/$(SLICE)/config.mk,$(abspath $(SLICE_DIR)),$(SLICE_THREADS)) \
  VPK_ROOT=$(ROOT) ASAP7_USE_VT="$(SLICE_VT)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
SLICE_LAYOUT = LAYOUT_LIBS_SS="$(call asap7_libs,SS,$(SLICE_VT),$(SLICE_MACROS))" \
  LAYOUT_LIBS_TT="$(call asap7_libs,TT,$(SLICE_VT),$(SLICE_MACROS))" \
  LAYOUT_LIBS_FF="$(call asap7_libs,FF,$(SLICE_VT),$(SLICE_MACROS))" \
  $(call pnr_script,$(SLICE_THREADS),$(SLICE_DIR)/$(notdir $(basename $(1))).log) $(1)

.PHONY: synth_slice floorplan_slice place_slice abstract_slice early_slice
.PHONY: cts_slice route_slice gds_slice views_slice signoff_slice

synth_slice: $(SLICE_SYNTH)

$(eval $(call synth_rule,$(SLICE),$(ROOT)/constraints/$(SLICE)_flow.sdc,$(SLICE_RTL),$(SLICE_VT),$(SLICE_MACROS)))

# the flow starts from this netlist, with the constraints read from the checkout
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_SYNTH)
	mkdir -p $(SLICE_RESULTS)
	cmp -s $< $@ || cp $< $@
	echo "source $(ROOT)/constraints/$(SLICE)_flow.sdc" > $(SLICE_RESULTS)/1_2_yosys.sdc

floorplan_slice: $(SLICE_DIR)/floorplan.def

# The flow cannot see the netlist (it is given with -o) nor some hooks change, so each
# target clears the databases from its own stage on and the flow redoes them.
$(SLICE_DIR)/floorplan.def: $(SLICE_RESULTS)/1_2_yosys.v $(call content,$(SLICE_FLOORPLAN_HOOKS))
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/2_* $(SLICE_RESULTS)/3_*
	$(SLICE_FLOW) floorplan
	LAYOUT_DB=$(SLICE_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/write_def.tcl)

place_slice: $(SLICE_DIR)/placed.def

$(SLICE_DIR)/placed.def: $(SLICE_DIR)/floorplan.def $(call content,$(SLICE_PLACE_HOOKS))
	rm -f $(SLICE_RESULTS)/3_*
	$(SLICE_FLOW) place
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_DIR)/scan_chains.txt
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/check_scan.tcl)
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/write_def.tcl)
	rm -f $(SLICE_DIR)/placed_timing.txt
	for mode in func mbist shift; do \
	  LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_SDC=$(ROOT)/constraints/$(SLICE) LAYOUT_MODE=$$mode \
	  LAYOUT_REPORT=$(SLICE_DIR)/placed_timing.txt $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/report_timing.tcl) || exit 1; \
	done
	grep -E '^(func|mbist|shift|cells) ' $(SLICE_DIR)/placed_timing.txt
	LAYOUT_DEF=$@ LAYOUT_IMAGE=$(SLICE_DIR)/placed.png LAYOUT_LEFS="$(call asap7_lefs,$(SLICE_VT),$(SLICE_MACROS))" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  -log $(SLICE_DIR)/image.log $(ROOT)/flow/scripts/save_image.tcl

# abstract and one timing view a corner, each from a session of its own
abstract_slice: $(SLICE_DIR)/abstract/$(SLICE).lef

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/placed.def $(call content,$(addprefix $(ROOT)/flow/$(SLICE)/,abstract.tcl supply_pins.tcl))
	mkdir -p $(SLICE_DIR)/abstract
	for corner in SS FF; do \
	  LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_CORNER=$$corner LAYOUT_SDC=$(ROOT)/constraints/$(SLICE)_abstract.sdc \
	  LAYOUT_OUT=$(SLICE_DIR)/abstract/$(SLICE) $(call SLICE_LAYOUT,$(ROOT)/flow/$(SLICE)/abstract.tcl) || exit 1; \
	done

early_slice: $(SLICE_DIR)/placed.def
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_early_slice

# clock tree and repair against the built tree
cts_slice: $(SLICE_DIR)/cts.def

$(SLICE_DIR)/cts.def: $(SLICE_DIR)/placed.def $(call content,$(SLICE_CTS_HOOKS))
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_FLOW) cts
	LAYOUT_DB=$(SLICE_RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/write_def.tcl)

# global and detailed routing, then filler in every row
route_slice: $(SLICE_DIR)/routed.def

$(SLICE_DIR)/routed.def: $(SLICE_DIR)/cts.def $(call content,$(SLICE_ROUTE_HOOKS))
	rm -f $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(SLICE_FLOW) route
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_4_routed.odb
	LAYOUT_DB=$(SLICE_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/write_def.tcl)

# ECO stage on the routed database, as at the top: the repair after the tree left the scan inputs' hold
# 3.7 ps short at FF on extracted wires (sign-off's whole run of the reshaped slice)
.PHONY: eco_slice
eco_slice: $(SLICE_DIR)/eco.def

SLICE_ECO_SCRIPT := $(ROOT)/tools/eco_routed.tcl
$(SLICE_DIR)/eco.def: $(SLICE_DIR)/routed.def $(call content,$(SLICE_ECO_SCRIPT) $(ROOT)/flow/scripts/vt_swap.tcl)
	rm -f $(SLICE_RESULTS)/6_*
	ECO_IN=$(SLICE_RESULTS)/5_4_routed.odb ECO_OUT=$(SLICE_RESULTS)/5_route.odb ECO_SDC=$(ROOT)/constraints/$(SLICE)_flow.sdc \
	  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 \
	  ECO_VT_SWAP=$(ROOT)/flow/scripts/vt_swap.tcl DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(call SLICE_LAYOUT,$(SLICE_ECO_SCRIPT))
	grep '^eco ' $(SLICE_DIR)/eco_routed.log
	LAYOUT_DB=$(SLICE_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/write_def.tcl)

# final database, netlist and GDS, and the DEF that sign-off reads
gds_slice: $(SLICE_DIR)/$(SLICE).gds

$(SLICE_DIR)/$(SLICE).gds: $(SLICE_DIR)/eco.def
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_FLOW) finish
	LAYOUT_DB=$(SLICE_RESULTS)/6_final.odb LAYOUT_DEF=$(SLICE_DIR)/$(SLICE).def $(call SLICE_LAYOUT,$(ROOT)/flow/scripts/write_def.tcl)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_DIR)/$(SLICE).v
	cp $(SLICE_RESULTS)/6_final.gds $@
	LAYOUT_DEF=$(SLICE_DIR)/$(SLICE).def LAYOUT_IMAGE=$(SLICE_DIR)/routed.png LAYOUT_LEFS="$(call asap7_lefs,$(SLICE_VT),$(SLICE_MACROS))" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  -log $(SLICE_DIR)/image.log $(ROOT)/flow/scripts/save_image.tcl

# routed abstract and one timing view a corner, each from a session of its own
views_slice: $(SLICE_DIR)/abstract/$(SLICE)_TT.lib

$(SLICE_DIR)/abstract/$(SLICE)_TT.lib: $(SLICE_DIR)/$(SLICE).gds $(call content,$(addprefix $(ROOT)/flow/$(SLICE)/,abstract.tcl supply_pins.tcl) \
  $(addprefix $(ROOT)/constraints/$(SLICE)_,abstract.sdc common.sdc))
	mkdir -p $(SLICE_DIR)/abstract
	for corner in SS TT FF; do \
	  LAYOUT_DB=$(SLICE_RESULTS)/6_final.odb LAYOUT_CORNER=$$corner LAYOUT_SDC=$(ROOT)/constraints/$(SLICE)_abstract.sdc \
	  LAYOUT_OUT=$(SLICE_DIR)/abstract/$(SLICE) LAYOUT_EXTRACT=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(call SLICE_LAYOUT,$(ROOT)/flow/$(SLICE)/abstract.tcl) || exit 1; \
	done

signoff_slice: $(SLICE_DIR)/abstract/$(SLICE)_TT.lib
	signoff run signoff/$(SLICE).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_slice
