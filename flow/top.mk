# top level: synthesis, floorplan, placement and early sign-off
TOP := vpk_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_SYNTH := $(BUILD)/synth_$(TOP)/$(TOP).v
TOP_RESULTS := $(abspath $(TOP_DIR))/results/asap7/$(TOP)/base
# synthesis maps to RVT and LVT; placement and repair may also swap late cells to SLVT, within the 32% share
TOP_SYNTH_VT := RVT LVT
TOP_VT := RVT LVT SLVT
TOP_RTL ?= $(ROOT)/rtl/vpk_pkg.sv \
  $(filter-out $(ROOT)/rtl/vpk_pkg.sv $(ROOT)/rtl/vpk_top.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
  $(ROOT)/rtl/vpk_top.sv
TOP_SDC := $(ROOT)/constraints/$(TOP)_flow.sdc
TOP_FLOORPLAN_HOOKS := $(addprefix $(ROOT)/flow/$(TOP)/,config.mk outline.tcl pins.tcl slices.tcl regions.tcl taps.tcl \
  pdn.tcl rc.tcl) $(ROOT)/flow/scripts/scan_swap.tcl $(wildcard $(ROOT)/constraints/$(TOP)_*.sdc)
TOP_PLACE_HOOKS := $(addprefix $(ROOT)/flow/$(TOP)/,global_place.tcl scan_stitch.tcl place_repair.tcl evict.tcl)
TOP_CTS_HOOKS := $(addprefix $(ROOT)/flow/$(TOP)/,route.mk cts_post.tcl evict.tcl port_buffers.tcl)
TOP_ROUTE_HOOKS := $(ROOT)/flow/$(TOP)/global_route.tcl

# the slice's abstract and timing views
TOP_SLICE_VIEWS := $(abspath $(BUILD))/vpk_slice/abstract
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/vpk_slice.lef
TOP_SLICE_SS ?= $(TOP_SLICE_VIEWS)/vpk_slice_SS.lib
TOP_SLICE_FF ?= $(TOP_SLICE_VIEWS)/vpk_slice_FF.lib
TOP_SLICE_GDS ?= $(abspath $(BUILD))/vpk_slice/vpk_slice.gds

# runs repeat exactly at this thread count
TOP_THREADS := 8
TOP_FLOW = $(call pnr_flow,$(ROOT)/flow/$(TOP)/config.mk,$(abspath $(TOP_DIR)),$(TOP_THREADS)) \
  VPK_ROOT=$(ROOT) ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_SS) SLICE_LIB_FAST=$(TOP_SLICE_FF) SLICE_GDS=$(TOP_SLICE_GDS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LAYOUT = LAYOUT_LIBS_SS="$(call asap7_libs,SS,$(TOP_VT)) $(TOP_SLICE_SS)" \
  LAYOUT_LIBS_FF="$(call asap7_libs,FF,$(TOP_VT)) $(TOP_SLICE_FF)" \
  $(call pnr_script,$(TOP_THREADS),$(TOP_DIR)/$(1).log) $(ROOT)/flow/scripts/$(1).tcl

.PHONY: synth_top floorplan_top place_top early_top picture_top cts_top route_top gds_top signoff_top

synth_top: $(TOP_SYNTH)

# the slices are black boxes, since every slice port is registered on both sides
$(eval $(call synth_rule,$(TOP),$(TOP_SDC),$(TOP_RTL),$(TOP_SYNTH_VT),,vpk_slice))

# the flow starts from this netlist, with the constraints read from the checkout
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)
	mkdir -p $(TOP_RESULTS)
	cmp -s $< $@ || cp $< $@
	echo "source $(TOP_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc

floorplan_top: $(TOP_DIR)/floorplan.def

$(TOP_DIR)/floorplan.def: $(TOP_RESULTS)/1_2_yosys.v $(call content,$(TOP_FLOORPLAN_HOOKS)) $(TOP_SLICE_LEF)
	$(TOP_FLOW) do-1_synth do-floorplan
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)

place_top: $(TOP_DIR)/placed.def

$(TOP_DIR)/placed.def: $(TOP_DIR)/floorplan.def $(call content,$(TOP_PLACE_HOOKS))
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
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_early_top

# the routed top's picture in the documents
picture_top: $(TOP_DIR)/$(TOP).gds
	LAYOUT_DEF=$(TOP_DIR)/$(TOP).def LAYOUT_IMAGE=$(ROOT)/doc/$(TOP)_routed.png LAYOUT_LEFS="$(call asap7_lefs,$(TOP_VT)) $(TOP_SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
	  -log $(TOP_DIR)/picture.log $(ROOT)/flow/vpk_top/picture.tcl

# clock tree and repair against the built tree
cts_top: $(TOP_DIR)/cts.def

$(TOP_DIR)/cts.def: $(TOP_DIR)/placed.def $(call content,$(TOP_CTS_HOOKS))
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) cts
	LAYOUT_DB=$(TOP_RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)
	rm -f $(TOP_DIR)/cts_timing.txt
	for mode in func mbist shift; do \
	  LAYOUT_DB=$(TOP_RESULTS)/4_cts.odb LAYOUT_SDC=$(ROOT)/constraints/$(TOP) LAYOUT_MODE=$$mode LAYOUT_PROPAGATED=1 \
	  LAYOUT_REPORT=$(TOP_DIR)/cts_timing.txt $(call TOP_LAYOUT,report_timing) || exit 1; \
	done

# global routing alone, to judge congestion and timing before detailed routing
.PHONY: grt_top
grt_top: $(TOP_DIR)/cts.def
	$(TOP_FLOW) grt

# global and detailed routing, then filler in every row; the routed database is kept for the ECO stage
route_top: $(TOP_DIR)/routed.def

$(TOP_DIR)/routed.def: $(TOP_DIR)/cts.def $(call content,$(TOP_ROUTE_HOOKS))
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_routed.odb
	LAYOUT_DB=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)

# ECO stage on the routed database: setup and hold repaired on extracted parasitics, changed nets routed
# again; it writes the database that the finish step reads
.PHONY: eco_top
eco_top: $(TOP_DIR)/eco.def

TOP_ECO_SCRIPT := $(ROOT)/tools/eco_routed.tcl
# Sign-off read hold 6.7 ps below the stage's own extraction (-2.5 against +4.2 ps, runs/top-signoff-5.rst) and
# three slews of up to 371 ps that the stage saw within the 320 ps limit, so the stage aims 12 ps above hold
# and 20% below the slew limit.
TOP_ECO_HOLD_MARGIN := 12
TOP_ECO_SLEW_MARGIN := 20
$(TOP_DIR)/eco.def: $(TOP_DIR)/routed.def $(call content,$(TOP_ECO_SCRIPT) $(ROOT)/flow/scripts/vt_swap.tcl \
  $(ROOT)/flow/$(TOP)/eco_prepare.tcl)
	rm -f $(TOP_RESULTS)/6_*
	LAYOUT_DB=$(TOP_RESULTS)/5_4_routed.odb $(call pnr_script,2,$(TOP_DIR)/eco_prepare.log) $(ROOT)/flow/$(TOP)/eco_prepare.tcl
	ECO_IN=$(TOP_RESULTS)/5_4_routed.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(TOP_SDC) \
	  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_VT_SWAP=$(ROOT)/flow/scripts/vt_swap.tcl \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" LAYOUT_LIBS_SS="$(call asap7_libs,SS,$(TOP_VT)) $(TOP_SLICE_SS)" \
	  LAYOUT_LIBS_FF="$(call asap7_libs,FF,$(TOP_VT)) $(TOP_SLICE_FF)" \
	  $(call pnr_script,$(TOP_THREADS),$(TOP_DIR)/eco.log) $(TOP_ECO_SCRIPT)
	grep '^eco ' $(TOP_DIR)/eco.log
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_eco.odb
	LAYOUT_DB=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)

# input ports that the ECO stage's repair left bare get their buffer again, and slews that it leaves within 15%
# of the limit get a buffer a third of the way along their wire (sign-off read up to 7% more slew than this
# extraction, runs/top-dispatch-1.rst)
.PHONY: eco_slews_top
eco_slews_top: $(TOP_DIR)/slews.def

$(TOP_DIR)/slews.def: $(TOP_DIR)/eco.def $(call content,$(addprefix $(ROOT)/flow/$(TOP)/,eco_slews.tcl port_buffers.tcl))
	rm -f $(TOP_RESULTS)/6_*
	VPK_ROOT=$(ROOT) ECO_IN=$(TOP_RESULTS)/5_5_eco.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(TOP_SDC) ECO_SLEW_MARGIN=15 \
	  ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_DRC_REPORT=$(TOP_DIR)/slews_drc.rpt \
	  LAYOUT_LIBS_SS="$(call asap7_libs,SS,$(TOP_VT)) $(TOP_SLICE_SS)" LAYOUT_LIBS_FF="$(call asap7_libs,FF,$(TOP_VT)) $(TOP_SLICE_FF)" \
	  $(call pnr_script,$(TOP_THREADS),$(TOP_DIR)/eco_slews.log) $(ROOT)/flow/$(TOP)/eco_slews.tcl
	grep '^eco slews' $(TOP_DIR)/eco_slews.log
	LAYOUT_DB=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(call TOP_LAYOUT,write_def)

# final database, netlist and GDS with the slices merged, and the DEF that sign-off reads
gds_top: $(TOP_DIR)/$(TOP).gds

$(TOP_DIR)/$(TOP).gds: $(TOP_DIR)/slews.def $(TOP_SLICE_GDS)
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_FLOW) finish
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_DIR)/$(TOP).def $(call TOP_LAYOUT,write_def)
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/$(TOP).v
	cp $(TOP_RESULTS)/6_final.gds $@

signoff_top: $(TOP_DIR)/$(TOP).gds
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_top

# the feed points of the IR analysis follow the M9 straps; the file is committed with its generator
.PHONY: power_sources
power_sources: $(TOP_DIR)/floorplan.def
	python3 $(ROOT)/flow/scripts/power_sources.py $< signoff/$(TOP).power.toml
