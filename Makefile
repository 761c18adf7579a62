# Maipure-VPK build: every level rebuilds from this checkout into build/
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# A stage is redone when the content of one of its source files changes, not its date: in a stage's
# prerequisites each source file stands as a checksum under build/content, rewritten only when it changes.
CONTENT := $(BUILD)/content
content = $(patsubst $(ROOT)/%,$(CONTENT)/%.sha256,$(abspath $(1)))

# Each make call writes its own temporary file and renames it into place only on a change, so that make
# calls running side by side can refresh one stamp at once.
$(CONTENT)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(ROOT)/$* > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

# every tracked file's stamp, refreshed before make calls start side by side
.PHONY: checksums
checksums: $(call content,$(wildcard $(shell git -C $(ROOT) ls-files)))

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/slice.mk
-include flow/top.mk
-include flow/sizing.mk
include checks/checks.mk
-include flow/views.mk

.PHONY: all
all: rtl

# lint of the RTL at 8 and at 4 slices
.PHONY: rtl ci
rtl:
	mkdir -p $(BUILD)/rtl4
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module vpk_top $(RTL_FILES) sim/*.sv
	sed 's/NUM_SLICES = 8;/NUM_SLICES = 4;/' rtl/vpk_pkg.sv > $(BUILD)/rtl4/vpk_pkg.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module vpk_top $(BUILD)/rtl4/vpk_pkg.sv $(filter-out rtl/vpk_pkg.sv,$(RTL_FILES)) sim/*.sv

ci:
	checks/ci.sh

# every level rebuilt from this checkout to GDS, each level's whole sign-off, then the project's own checks (all of
# them, -k, so that one failure does not hide the rest)
# (SIGNOFF_ARGS=--record renews runs/signoff.csv from this run)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(shell nproc)
.PHONY: signoff
signoff: signoff_slice signoff_top
	$(MAKE) --no-print-directory -k reset_check floorplan_check vt_share scan_shift scan_ports flat_timing slice_budgets sram_slack sram_slack_fault ir_top ir_top_fault ir_sum ir_sum_fault \
	  macro_test_order_check views views_check views_model_compare views_model_compare_fault
