# the 4-slice build, synthesized once to check that every width follows NUM_SLICES
SIZE4_DIR := $(abspath $(BUILD))/synth_4slice
SIZE4_RTL := $(SIZE4_DIR)/vpk_pkg.sv $(filter-out $(ROOT)/rtl/vpk_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))

.PHONY: synth_4slice

$(SIZE4_DIR)/vpk_pkg.sv: $(call content,$(ROOT)/rtl/vpk_pkg.sv)
	mkdir -p $(SIZE4_DIR)
	sed 's/NUM_SLICES = 8;/NUM_SLICES = 4;/' $(ROOT)/rtl/vpk_pkg.sv > $@
	grep -q 'NUM_SLICES = 4;' $@

synth_4slice: $(SIZE4_DIR)/vpk_pkg.sv
	$(call synth_run,vpk_slice,$(ROOT)/constraints/vpk_slice_flow.sdc,$(SIZE4_DIR)/vpk_slice,$(SIZE4_RTL),RVT LVT,fakeregfile_128x64 fakeram7_64x28)
	$(call synth_run,vpk_top,$(ROOT)/constraints/vpk_top_flow.sdc,$(SIZE4_DIR)/vpk_top,$(SIZE4_RTL),RVT LVT,,vpk_slice)
	grep -H -E '^(cells|registers|area)' $(SIZE4_DIR)/vpk_slice/results.txt $(SIZE4_DIR)/vpk_top/results.txt
