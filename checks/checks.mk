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

# SLVT share of each level's final layout, read from the DEF that the GDS is written from
.PHONY: vt_share vt_share_slice vt_share_top vt_share_fault
VT_LIMIT ?= 32
VT_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
VT_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
VT_DIR ?= $(CHECK_DIR)/vt_share

# $(call vt_share_run,LEVEL,DEF,LEFS)
vt_share_run = mkdir -p $(VT_DIR) && set -o pipefail && VT_LEVEL=$(1) VT_DEF=$(2) VT_LEFS="$(3)" VT_LIMIT=$(VT_LIMIT) \
  openroad -no_init -no_splash -exit checks/vt_share.tcl 2>&1 | tee $(VT_DIR)/$(1).log

vt_share: vt_share_slice vt_share_top

vt_share_slice:
	$(call vt_share_run,$(SLICE),$(VT_SLICE_DEF),$(CELL_LEFS))

vt_share_top:
	$(call vt_share_run,$(TOP),$(VT_TOP_DEF),$(CELL_LEFS) $(TOP_SLICE_LEF))

# seen to fail: a third of the slice's RVT and LVT cells made SLVT, a layout with no counted cell, a missing file
vt_share_fault:
	VT_LEFS="$(CELL_LEFS)" VT_LIMIT=$(VT_LIMIT) checks/vt_share_fault.sh $(VT_SLICE_DEF) $(VT_DIR)/fault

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
SCAN_TOP_DEF ?= $(BUILD)/vpk_top/vpk_top.def
SCAN_DIR ?= $(CHECK_DIR)/scan
SCAN_LIST := $(SCAN_DIR)/vpk_top_scan_chains.txt
SCAN_HANDOFF := $(SCAN_DIR)/vpk_top_scan_chains

.PHONY: scan_chain_list scan_shift scan_shift_fault scan_en_fault

# the list that the shift check reads, and the hand-off form traced in the final netlists (.csv, every flop;
# .rst, the chains and the slices' orientations in the layout)
scan_chain_list:
	mkdir -p $(SCAN_DIR)
	python3 checks/scan_chain_list.py --top-chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_LIST) \
	  --top-def $(SCAN_TOP_DEF) --csv $(SCAN_HANDOFF).csv --rst $(SCAN_HANDOFF).rst

scan_shift: scan_chain_list
	SIM_NETLIST="$(SIM_NETLIST)" checks/scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_LIST) $(SCAN_DIR)/shift

# the scan shift and the chain trace seen to fail on a bypassed flop
scan_shift_fault: scan_chain_list
	SIM_NETLIST="$(SIM_NETLIST)" checks/scan_shift_fault.sh $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) \
	  $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS) $(SCAN_LIST) $(SCAN_DIR)/fault

# the scan_en assertion seen to fire: the shift clock at 952 ps, so that the capture changes scan_en between
# rising edges one functional period apart, while every chain still shifts
scan_en_fault: scan_chain_list
	rm -rf $(SCAN_DIR)/scan_en_fault
	! SIM_NETLIST="$(SIM_NETLIST)" checks/scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_LIST) \
	  $(SCAN_DIR)/scan_en_fault +shift_period_ps=952
	grep -q '^SCAN SHIFT FAIL: scan_en changed 2 times, 2 between rising edges under' $(SCAN_DIR)/scan_en_fault/scan_shift.log
	! grep -q -E '^SCAN SHIFT (PASS|FAIL: [0-9])' $(SCAN_DIR)/scan_en_fault/scan_shift.log
	@echo "the scan shift failed on scan_en changed inside a 952 ps period, as it must"

# the scan ports' ten-cycle paths outside the shift: every scan input reaches only scan flops' SI pins
.PHONY: scan_ports scan_ports_fault
scan_ports:
	python3 checks/scan_ports.py --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST)

# the proof seen to fail on a slice whose scan input also reaches a D pin
scan_ports_fault:
	checks/scan_ports_fault.sh $(CHECK_DIR)/scan_ports

# the two levels' IR drops added against the 3% budget, from their last whole sign-off runs
.PHONY: ir_sum ir_sum_fault ir_top ir_top_fault
IR_SLICE_REPORT ?= $(BUILD)/signoff_slice/report.json
IR_TOP_DIR ?= $(CHECK_DIR)/ir_top
IR_TOP_POWER ?= $(BUILD)/signoff_top/power/instances.tsv

# The top's static IR drop with each slice's current at its own pins (checks/ir_top.py says why it stands
# in for sign-off's ir check at the top); reads the top's and the slice's whole sign-off runs.
IR_TOP_RUN = IR_LEFS="$(call asap7_lefs,$(TOP_VT)) $(TOP_SLICE_LEF)" IR_DEF=$(TOP_DIR)/$(TOP).def IR_DIR=$(1) \
  $(call pnr_script,4,$(1)/ir_top.log) checks/ir_top.tcl
ir_top:
	rm -rf $(IR_TOP_DIR) && mkdir -p $(IR_TOP_DIR)
	python3 checks/ir_top.py prepare $(IR_TOP_DIR) $(IR_TOP_POWER) $(IR_SLICE_REPORT) signoff/$(TOP).power.toml
	$(call IR_TOP_RUN,$(abspath $(IR_TOP_DIR)))
	python3 checks/ir_top.py judge $(IR_TOP_DIR)

# seen to fail: the grid fed from one bump site of each rail in place of 48
ir_top_fault:
	rm -rf $(IR_TOP_DIR)_fault && mkdir -p $(IR_TOP_DIR)_fault
	python3 checks/ir_top.py prepare $(IR_TOP_DIR)_fault $(IR_TOP_POWER) $(IR_SLICE_REPORT) signoff/$(TOP).power.toml 1
	$(call IR_TOP_RUN,$(abspath $(IR_TOP_DIR)_fault))
	! python3 checks/ir_top.py judge $(IR_TOP_DIR)_fault

# slice and top together: the top's drop from the project's own check above (make ir_top first)
IR_TOP_REPORT ?= $(IR_TOP_DIR)/ir_top.json
ir_sum:
	python3 checks/ir_sum.py $(IR_SLICE_REPORT) $(IR_TOP_REPORT)

# the IR sum seen to fail: the top's figures copied with 2.9% on VDD
ir_sum_fault:
	mkdir -p $(CHECK_DIR)
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['drops']['VDD'] = 2.9; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(IR_TOP_REPORT) $(CHECK_DIR)/ir_planted.json
	! python3 checks/ir_sum.py $(IR_SLICE_REPORT) $(CHECK_DIR)/ir_planted.json

# flat timing of both levels, the slice netlist and its parasitics in every instance
.PHONY: flat_timing flat_timing_fault slice_budgets slice_budgets_fault
FLAT_DIR ?= $(CHECK_DIR)/flat
FLAT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FLAT_TOP_NETLIST ?= $(TOP_DIR)/$(TOP).v
FLAT_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/$(SLICE).v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/$(TOP).spef
FLAT_SLICE_SPEF ?= $(FLAT_DIR)/$(SLICE).spef
FLAT_SDC ?= $(ROOT)/constraints
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4
FLAT_ENV = FLAT_LIBS_slow="$(call asap7_libs,SS,$(TOP_VT),$(SLICE_MACROS))" \
  FLAT_LIBS_fast="$(call asap7_libs,FF,$(TOP_VT),$(SLICE_MACROS))" FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)

# $(call flat_parasitics,DATABASE,LEVEL,LIBS): parasitics and netlist of a copy of the database
flat_parasitics = mkdir -p $(FLAT_DIR) && cp $(1) $(FLAT_DIR)/$(2).odb && \
  FLAT_DB=$(FLAT_DIR)/$(2).odb FLAT_SPEF=$(FLAT_DIR)/$(2).spef FLAT_NETLIST=$(FLAT_DIR)/$(2).v \
  FLAT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FLAT_LIBS="$(3)" \
  $(call pnr_script,$(FLAT_THREADS),$(FLAT_DIR)/$(2)_parasitics.log) checks/flat_timing.tcl > /dev/null

$(FLAT_DIR)/$(TOP).spef: $(FLAT_TOP_DB)
	$(call flat_parasitics,$<,$(TOP),$(call asap7_libs,SS,$(TOP_VT)) $(TOP_SLICE_SS))

$(FLAT_DIR)/$(SLICE).spef: $(FLAT_SLICE_DB)
	$(call flat_parasitics,$<,$(SLICE),$(call asap7_libs,SS,$(SLICE_VT),$(SLICE_MACROS)))

# one run for each mode and corner; a run that stops leaves no line, and the count fails
flat_timing: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/flat_timing.txt
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) FLAT_REPORT=$(FLAT_DIR)/flat \
	      FLAT_SUMMARY=$(FLAT_DIR)/flat_timing.txt \
	      $(call pnr_script,$(FLAT_THREADS),$(FLAT_DIR)/flat_$${mode}_$$corner.log) checks/flat_timing.tcl > /dev/null \
	      || { echo "$$mode $$corner: the timing run stopped"; grep -m 3 -E '^(\[ERROR|Error)' $(FLAT_DIR)/flat_$${mode}_$$corner.log; }; \
	  done; \
	done
	touch $(FLAT_DIR)/flat_timing.txt
	cat $(FLAT_DIR)/flat_timing.txt
	awk -v runs=$$(( $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS)) )) \
	  '{ count++; if ($$5 < 0) negative++ } \
	  END { ok = count == runs && !negative; print ok ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"; exit !ok }' \
	  $(FLAT_DIR)/flat_timing.txt

# a shift clock of 700 ps planted in a copy of the constraints, and a slice SPEF that is missing
flat_timing_fault: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	checks/flat_timing_fault.sh $(FLAT_DIR)/fault "$(MAKE) --no-print-directory flat_timing \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) \
	  FLAT_MODES=shift FLAT_CORNERS=slow"

# the slice's port budgets at every pin of every instance, in the top timed with the slice's views
SLICE_BUDGET_MODES ?= func mbist shift
SLICE_BUDGET_PINS ?= *
slice_budgets: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/budget_pins.txt $(FLAT_DIR)/budget_*_*.tcl
	@for mode in $(SLICE_BUDGET_MODES); do \
	  for corner in slow fast; do \
	    for step in slice latency top; do \
	      BUDGET_STEP=$$step FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) BUDGET_MATCH='$(SLICE_BUDGET_PINS)' \
	        BUDGET_VIEW_slow=$(TOP_SLICE_SS) BUDGET_VIEW_fast=$(TOP_SLICE_FF) \
	        BUDGET_FRAME=$(FLAT_DIR)/budget BUDGET_PINS=$(FLAT_DIR)/budget_pins.txt \
	        $(call pnr_script,$(FLAT_THREADS),$(FLAT_DIR)/budget_$${step}_$${mode}_$$corner.log) checks/slice_budgets.tcl > /dev/null \
	        || { echo "$$mode $$corner $$step: the timing run stopped"; \
	          grep -m 3 -E '^(\[ERROR|Error)' $(FLAT_DIR)/budget_$${step}_$${mode}_$$corner.log; break; }; \
	    done; \
	  done; \
	done
	touch $(FLAT_DIR)/budget_pins.txt
	BUDGET_STEP=verdict BUDGET_MODES="$(SLICE_BUDGET_MODES)" BUDGET_PINS=$(FLAT_DIR)/budget_pins.txt \
	  $(call pnr_script,1,$(FLAT_DIR)/budget_verdict.log) checks/slice_budgets.tcl

# the scan inputs' outside budget cut from 9670 to 900 ps in shift mode, and the scan outputs' from 9190 to
# 700 ps in mission mode, each in a copy of the constraints
slice_budgets_fault: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	checks/slice_budgets_fault.sh $(FLAT_DIR)/budget_fault "$(MAKE) --no-print-directory slice_budgets \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) \
	  SLICE_BUDGET_MODES=shift SLICE_BUDGET_PINS='scan_in*'"

# setup slack of every SRAM input and read-data path of the routed slice at SS, with the collars in
# The 40 ps is the requirement that Maipure-VPK plan quotes under Hazards and stalls.
.PHONY: sram_slack sram_slack_fault
SRAM_DIR ?= $(CHECK_DIR)/sram
SRAM_DB ?= $(FLAT_SLICE_DB)
SRAM_SPEF ?= $(FLAT_SLICE_SPEF)
SRAM_SDC ?= $(ROOT)/constraints
SRAM_MODES ?= func mbist
SRAM_LIMIT := 40
sram_slack: $(FLAT_SLICE_SPEF)
	mkdir -p $(SRAM_DIR)
	rm -f $(SRAM_DIR)/sram_slack.txt
	@for mode in $(SRAM_MODES); do \
	  SRAM_STEP=measure SRAM_MODE=$$mode SRAM_LIBS="$(call asap7_libs,SS,$(SLICE_VT),$(SLICE_MACROS))" \
	    SRAM_DB=$(SRAM_DB) SRAM_SPEF=$(SRAM_SPEF) SRAM_SDC=$(SRAM_SDC) \
	    SRAM_ROWS=$(SRAM_DIR)/sram_slack.txt SRAM_REPORT=$(SRAM_DIR)/sram_$$mode.rpt \
	    $(call pnr_script,$(FLAT_THREADS),$(SRAM_DIR)/sram_$$mode.log) checks/sram_slack.tcl > /dev/null \
	    || { echo "$$mode: the timing run stopped"; grep -m 3 -E '^(\[ERROR|Error)' $(SRAM_DIR)/sram_$$mode.log; }; \
	done
	SRAM_STEP=verdict SRAM_MODES="$(SRAM_MODES)" SRAM_LIMIT=$(SRAM_LIMIT) SRAM_ROWS=$(SRAM_DIR)/sram_slack.txt \
	  $(call pnr_script,1,$(SRAM_DIR)/sram_verdict.log) checks/sram_slack.tcl

# seen to fail: the clock cut from 952 to 852 ps in a copy of the constraints, and the slice's SPEF missing
sram_slack_fault: $(FLAT_SLICE_SPEF)
	rm -rf $(SRAM_DIR)_fault && mkdir -p $(SRAM_DIR)_fault
	cp -r constraints $(SRAM_DIR)_fault/constraints
	sed -i 's/set slice_period 952$$/set slice_period 852/' $(SRAM_DIR)_fault/constraints/vpk_slice_common.sdc
	! cmp -s constraints/vpk_slice_common.sdc $(SRAM_DIR)_fault/constraints/vpk_slice_common.sdc
	! $(MAKE) --no-print-directory sram_slack SRAM_DIR=$(SRAM_DIR)_fault/planted \
	  SRAM_SDC=$(abspath $(SRAM_DIR)_fault/constraints) > $(SRAM_DIR)_fault/planted.log 2>&1
	grep -qE '^FAIL (func|mbist) .*: inputs slack -?[0-9.]+ ps, under' $(SRAM_DIR)_fault/planted.log
	! $(MAKE) --no-print-directory sram_slack SRAM_DIR=$(SRAM_DIR)_fault/missing \
	  SRAM_SPEF=$(abspath $(SRAM_DIR)_fault/none.spef) > $(SRAM_DIR)_fault/missing.log 2>&1
	grep -qE '^FAIL (func|mbist): 0 macros measured' $(SRAM_DIR)_fault/missing.log
	awk '/^macro /{ table = 1 } /^(FAIL|SRAM)/{ table = 0 } table' $(SRAM_DIR)_fault/planted.log
	@echo "the SRAM slack check failed on the 852 ps clock and on the missing SPEF, as it must"

# the 40 macros' MBIST order: fail bit, step and first and last cycle at the pins, from the RTL and the final
# netlists' instance names, held against the bench's memory-test runs
.PHONY: macro_test_order macro_test_order_check macro_test_order_fault
MACRO_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
MACRO_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
MACRO_DIR ?= $(CHECK_DIR)/mbist
MACRO_LIST ?= $(MACRO_DIR)/vpk_macro_test_order.txt

macro_test_order:
	mkdir -p $(MACRO_DIR)
	python3 checks/macro_test_order.py --top-netlist $(MACRO_TOP_NETLIST) --slice-netlist $(MACRO_SLICE_NETLIST) \
	  --out $(MACRO_LIST)

# the bench's memory-test run must show every macro's first and last test cycle and the length as listed,
# and a stuck bit in each macro alone must set exactly its listed fail bit; four runs at a time
MACRO_JOBS ?= 4
MACRO_SIM = $(SIM_RUN) -f $(TB_DIR)/files.f tb/tb_mbist_monitor.sv --top tb_mbist_monitor $(TB_PERIOD)
macro_test_order_check macro_test_order_fault: SIM_THREADS = 1

macro_test_order_check: macro_test_order $(TB_DIR)/files.f tb/tb_mbist_monitor.sv
	python3 checks/macro_test_order_check.py --sim "$(MACRO_SIM)" --jobs $(MACRO_JOBS) --list $(MACRO_LIST) \
	  --work $(MACRO_DIR)/check

# seen to fail: one list with two macros' fail bits swapped, one with a first cycle a cycle late
macro_test_order_fault: macro_test_order $(TB_DIR)/files.f tb/tb_mbist_monitor.sv
	MACRO_SIM='$(MACRO_SIM)' MACRO_JOBS=$(MACRO_JOBS) checks/macro_test_order_fault.sh $(MACRO_LIST) $(MACRO_DIR)/fault

# the hand-off form seen to fail: slice 2 of the left column placed N in a copy of the layout's components
.PHONY: scan_chain_list_fault
scan_chain_list_fault:
	rm -rf $(SCAN_DIR)/list_fault && mkdir -p $(SCAN_DIR)/list_fault
	awk '$$2 == "gen_slice\\[2\\].u_slice" && $$3 == "vpk_slice" { sub(/ FN ;/, " N ;") } { print } /^END COMPONENTS/ { exit }' \
	  $(SCAN_TOP_DEF) > $(SCAN_DIR)/list_fault/vpk_top.def
	grep -q '^ *- gen_slice\\\[2\\\]\.u_slice vpk_slice .* N ;' $(SCAN_DIR)/list_fault/vpk_top.def
	! python3 checks/scan_chain_list.py --top-chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_DIR)/list_fault/scan_chains.txt \
	  --top-def $(SCAN_DIR)/list_fault/vpk_top.def --csv $(SCAN_DIR)/list_fault/scan_chains.csv \
	  --rst $(SCAN_DIR)/list_fault/scan_chains.rst > $(SCAN_DIR)/list_fault/planted.log
	cat $(SCAN_DIR)/list_fault/planted.log
	grep -q '^slice gen_slice\[2\]\.u_slice in the left column is placed N, not FN$$' $(SCAN_DIR)/list_fault/planted.log
	test ! -e $(SCAN_DIR)/list_fault/scan_chains.csv
	rm $(SCAN_DIR)/list_fault/vpk_top.def
	@echo "the scan chain list failed on the slice placed N in the left column, as it must"
