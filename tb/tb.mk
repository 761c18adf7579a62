# top-level testbench: daily runs in the simulator, and the build that sign-off uses
TB_DIR := $(BUILD)/tb
TB_RTL = rtl/vpk_pkg.sv $(sort $(filter-out rtl/vpk_pkg.sv,$(wildcard rtl/*.sv)))
TB_MODELS := sim/fakeregfile_128x64.sv sim/fakeram7_64x28.sv sim/ICGx1_ASAP7_75t_R.sv \
  sim/DFFHQNx1_ASAP7_75t_R.sv
TB_FILES := tb/vpk_model_pkg.sv tb/tb.sv
TB_PERIOD := +period_ns=0.952

# the runs are the plusargs of design.json, one a line
TB_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: tb tb-build tb-two-state tb-one tb-model tb-random-start tb-slice tb-slice-two-state

$(TB_DIR)/files.f: $(call content,$(TB_RTL) $(TB_MODELS) $(TB_FILES))
	mkdir -p $(TB_DIR)
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $@

# every run in the simulator; a run passes when its last line is BENCH PASS
tb: $(TB_DIR)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=_,.-]/_/g'); \
	  $(SIM_RUN) -f $(TB_DIR)/files.f --top tb $$args $(TB_PERIOD) > $(TB_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(TB_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$status, see $(TB_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done < <($(TB_RUNS)); \
	exit $$failed

# one run: make tb-one ARGS="+test=review"
tb-one: $(TB_DIR)/files.f
	$(SIM_RUN) -f $(TB_DIR)/files.f --top tb $(ARGS) $(TB_PERIOD)

# the reset run from a random start state of the design
tb-random-start: $(TB_DIR)/files.f
	set -o pipefail; $(SIM_RUN) $(SIM_RANDOM_START) -f $(TB_DIR)/files.f --top tb +test=reset $(TB_PERIOD) 2>&1 | tee $(TB_DIR)/random_start.log
	test "$$(tail -n 1 $(TB_DIR)/random_start.log)" = "BENCH PASS"

# the two-state build that sign-off runs, with every run
tb-build: $(TB_DIR)/files.f
	$(SIM_BUILD) --top-module tb -Mdir $(TB_DIR)/obj $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 || (tail -n 30 $(TB_DIR)/build.log; exit 1)

tb-two-state: tb-build
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=_,.-]/_/g'); \
	  $(TB_DIR)/obj/$(SIM_BUILD_EXE) $$args $(SIM_BUILD_RUN) $(TB_PERIOD) > $(TB_DIR)/$$name.two-state.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(SIM_BUILD_LOG_FILTER) $(TB_DIR)/$$name.two-state.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$status, see $(TB_DIR)/$$name.two-state.log)"; failed=1; \
	  fi; \
	done < <($(TB_RUNS)); \
	exit $$failed

# the throughput runs at 4 slices, on the package with NUM_SLICES = 4
TB4_DIR := $(BUILD)/tb4
TB4_RUNS := +test=workload

.PHONY: tb-4slice

$(TB4_DIR)/vpk_pkg.sv: $(call content,rtl/vpk_pkg.sv)
	mkdir -p $(TB4_DIR)
	sed 's/NUM_SLICES = 8;/NUM_SLICES = 4;/' rtl/vpk_pkg.sv > $@
	grep -q 'NUM_SLICES = 4;' $@

$(TB4_DIR)/files.f: $(TB4_DIR)/vpk_pkg.sv $(call content,$(TB_RTL) $(TB_MODELS) $(TB_FILES))
	printf '%s\n' $(TB4_DIR)/vpk_pkg.sv $(filter-out rtl/vpk_pkg.sv,$(TB_RTL)) $(TB_MODELS) $(TB_FILES) > $@

tb-4slice: $(TB4_DIR)/files.f
	@failed=0; \
	for args in $(TB4_RUNS); do \
	  name=$${args#+}; \
	  $(SIM_RUN) -f $(TB4_DIR)/files.f --top tb $$args $(TB_PERIOD) > $(TB4_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(TB4_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$status, see $(TB4_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the reference model against its own cases
tb-model:
	mkdir -p $(TB_DIR)
	set -o pipefail; $(SIM_RUN) rtl/vpk_pkg.sv tb/vpk_model_pkg.sv tb/vpk_model_test.sv --top vpk_model_test 2>&1 | tee $(TB_DIR)/model_test.log
	grep -qx 'MODEL SELFTEST PASS' $(TB_DIR)/model_test.log

# the slice's own bench, whose memory-test ports the top never drives with lines still valid
# its runs are the plusargs of the slice's [[extra_bench]] in signoff/vpk_slice.toml
TB_SLICE_DIR := $(BUILD)/tb_slice
# the RTL is the slice's design file list, which sign-off and the slice's flow read as well
TB_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vpk_slice.json"))["files"]))')
TB_SLICE_RUNS = python3 -c 'import tomllib; print("\n".join(b for t in tomllib.load(open("signoff/vpk_slice.toml", "rb"))["extra_bench"] if t["top"] == "tb_slice" for b in t["plusargs"]))'

$(TB_SLICE_DIR)/files.f: $(call content,$(TB_SLICE_RTL) $(TB_MODELS) tb/tb_slice.sv designs/vpk_slice.json tb/tb.mk)
	mkdir -p $(TB_SLICE_DIR)
	printf '%s\n' $(TB_SLICE_RTL) $(TB_MODELS) tb/tb_slice.sv > $@

tb-slice: $(TB_SLICE_DIR)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=_,.-]/_/g'); \
	  $(SIM_RUN) -f $(TB_SLICE_DIR)/files.f --top tb_slice $$args $(TB_PERIOD) > $(TB_SLICE_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(TB_SLICE_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$status, see $(TB_SLICE_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done < <($(TB_SLICE_RUNS)); \
	exit $$failed

tb-slice-two-state: $(TB_SLICE_DIR)/files.f
	$(SIM_BUILD) --top-module tb_slice -Mdir $(TB_SLICE_DIR)/obj $(TB_SLICE_RTL) $(TB_MODELS) tb/tb_slice.sv > $(TB_SLICE_DIR)/build.log 2>&1 || (tail -n 30 $(TB_SLICE_DIR)/build.log; exit 1)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=_,.-]/_/g'); \
	  $(TB_SLICE_DIR)/obj/Vtb_slice $$args $(SIM_BUILD_RUN) $(TB_PERIOD) > $(TB_SLICE_DIR)/$$name.two-state.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(SIM_BUILD_LOG_FILTER) $(TB_SLICE_DIR)/$$name.two-state.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$status, see $(TB_SLICE_DIR)/$$name.two-state.log)"; failed=1; \
	  fi; \
	done < <($(TB_SLICE_RUNS)); \
	exit $$failed
