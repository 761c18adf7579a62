# top level: synthesis, floorplan, placement and early sign-off
TOP := vpk_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_SYNTH := $(BUILD)/synth_$(TOP)/$(TOP).v
TOP_RESULTS := $(abspath $(TOP_DIR))/results/asap7/$(TOP)/base
TOP_VT := RVT LVT
TOP_RTL ?= $(ROOT)/rtl/vpk_pkg.sv \
  $(filter-out $(ROOT)/rtl/vpk_pkg.sv $(ROOT)/rtl/vpk_top.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
  $(ROOT)/rtl/vpk_top.sv
TOP_SDC := $(ROOT)/constraints/$(TOP)_flow.sdc
TOP_HOOKS := $(wildcard $(ROOT)/flow/$(TOP)/*.tcl) $(ROOT)/flow/scripts/scan_swap.tcl \
  $(ROOT)/flow/$(TOP)/config.mk $(wildcard $(ROOT)/constraints/$(TOP)_*.sdc)

# the slice's abstract and timing views
TOP_SLICE_VIEWS := $(abspath $(BUILD))/vpk_slice/abstract
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/vpk_slice.lef
TOP_SLICE_SS ?= $(TOP_SLICE_VIEWS)/vpk_slice_SS.lib
TOP_SLICE_FF ?= $(TOP_SLICE_VIEWS)/vpk_slice_FF.lib

# runs repeat exactly at this thread count
TOP_THREADS := 8
TOP_FLOW = $(call pnr_flow,$(ROOT)/flow/$(TOP)/config.mk,$(abspath $(TOP_DIR)),$(TOP_THREADS)) \
  VPK_ROOT=$(ROOT) ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_SS) SLICE_LIB_FAST=$(TOP_SLICE_FF) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LAYOUT = LAYOUT_LIBS_SS="$(call asap7_libs,SS,$(TOP_VT)) $(TOP_SLICE_SS)" \
  LAYOUT_LIBS_FF="$(call asap7_libs,FF,$(TOP_VT)) $(TOP_SLICE_FF)" \
  $(call pnr_script,$(TOP_THREADS),$(TOP_DIR)/$(1).log) $(ROOT)/flow/scripts/$(1).tcl

.PHONY: synth_top floorplan_top place_top early_top picture_top

synth_top: $(TOP_SYNTH)

# the slices are black boxes, since every slice port is registered on both sides
$(eval $(call synth_rule,$(TOP),$(TOP_SDC),$(TOP_RTL),$(TOP_VT),,vpk_slice))

# the flow starts from this netlist, with the constraints read from the checkout
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)
	mkdir -p $(TOP_RESULTS)
	cmp -s $< $@ || cp $< $@
	echo "source $(TOP_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc

floorplan_top: $(TOP_DIR)/floorplan.def

$(TOP_DIR)/floorplan.def: $(TOP_RESULTS)/1_2_yosys.v $(TOP_HOOKS) $(TOP_SLICE_LEF)
	$(TOP_FLOW) do-1_synth do-floorplan
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)

place_top: $(TOP_DIR)/placed.def

$(TOP_DIR)/placed.def: $(TOP_DIR)/floorplan.def
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_DIR)/scan_chains.txt
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)
	rm -f $(TOP_DIR)/placed_timing.txt
	for mode in func mbist shift; do \
	  LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_SDC=$(ROOT)/constraints/$(TOP) LAYOUT_MODE=$$mode \
	  LAYOUT_REPORT=$(TOP_DIR)/placed_timing.txt $(call TOP_LAYOUT,report_timing) || exit 1; \
	done
	LAYOUT_DEF=$@ LAYOUT_IMAGE=$(TOP_DIR)/placed.png LAYOUT_LEFS="$(call asap7_lefs,$(TOP_VT)) $(TOP_SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  -log $(TOP_DIR)/image.log $(ROOT)/flow/scripts/save_image.tcl

early_top: $(TOP_DIR)/placed.def
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/placed.def --out $(BUILD)/signoff_early_top

# the placed top's picture in the documents
picture_top: $(TOP_DIR)/placed.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(ROOT)/doc/$(TOP)_placed.png LAYOUT_LEFS="$(call asap7_lefs,$(TOP_VT)) $(TOP_SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  -log $(TOP_DIR)/picture.log $(ROOT)/flow/vpk_top/picture.tcl
