# the project's own checks

RTL_FILES := rtl/vpk_pkg.sv $(sort $(filter-out rtl/vpk_pkg.sv,$(wildcard rtl/*.sv)))
CHECK_DIR := $(BUILD)/checks
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram7_64x28.lef

.PHONY: reset_check floorplan_check floorplan_check_slice floorplan_check_top

# four-state reset: every control output known after a minimum-length reset from all flops unknown
reset_check:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; $(FOUR_STATE_SIM) reset_check_tb $(RTL_FILES) sim/*.sv checks/reset_check_tb.sv 2>&1 | tee $(CHECK_DIR)/reset_check.log
	grep -q '^RESET CHECK PASS' $(CHECK_DIR)/reset_check.log

floorplan_check: floorplan_check_slice floorplan_check_top

floorplan_check_slice:
	mkdir -p $(CHECK_DIR)
	CHECK_LEVEL=vpk_slice CHECK_DEF=$(BUILD)/vpk_slice/placed.def CHECK_CONFIG=flow/vpk_slice/config.mk \
	  CHECK_STITCHED=1 CHECK_LEFS="$(CELL_LEFS)" \
	  openroad -no_init -no_splash -exit checks/floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan_slice.log; \
	  test $${PIPESTATUS[0]} -eq 0

floorplan_check_top:
	mkdir -p $(CHECK_DIR)
	CHECK_LEVEL=vpk_top CHECK_DEF=$(BUILD)/vpk_top/placed.def CHECK_CONFIG=flow/vpk_top/config.mk \
	  CHECK_STITCHED=1 CHECK_LEFS="$(CELL_LEFS) $(BUILD)/vpk_slice/abstract/vpk_slice.lef" \
	  openroad -no_init -no_splash -exit checks/floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan_top.log; \
	  test $${PIPESTATUS[0]} -eq 0

# the floorplan check seen to fail on a planted fault
floorplan_check_fault:
	CHECK_LEFS="$(CELL_LEFS)" checks/floorplan_fault.sh $(BUILD)/vpk_slice/placed.def

# the reset check seen to fail on a planted fault
reset_check_fault:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" checks/reset_check_fault.sh

# scan chains of the top: the layout's lists traced in the netlists, then shifted through in simulation
SCAN_TOP_NETLIST ?= $(BUILD)/vpk_top/vpk_top.v
SCAN_SLICE_NETLIST ?= $(BUILD)/vpk_slice/vpk_slice.v
SCAN_TOP_CHAINS ?= $(BUILD)/vpk_top/scan_chains.txt
SCAN_SLICE_CHAINS ?= $(BUILD)/vpk_slice/results/asap7/vpk_slice/base/scan_chains.txt
SCAN_DIR ?= $(CHECK_DIR)/scan
SCAN_LIST := $(SCAN_DIR)/vpk_top_scan_chains.txt

.PHONY: scan_chain_list scan_shift scan_shift_fault

scan_chain_list:
	mkdir -p $(SCAN_DIR)
	python3 checks/scan_chain_list.py --top-chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_LIST)

scan_shift: scan_chain_list
	SIM_NETLIST="$(SIM_NETLIST)" checks/scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_LIST) $(SCAN_DIR)/shift

# the scan shift and the chain trace seen to fail on a bypassed flop
scan_shift_fault: scan_chain_list
	SIM_NETLIST="$(SIM_NETLIST)" checks/scan_shift_fault.sh $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) \
	  $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS) $(SCAN_LIST) $(SCAN_DIR)/fault
