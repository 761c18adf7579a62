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
