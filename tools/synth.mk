# gatesyn, the synthesis step of both levels
SYNTH_EXE := gatesyn
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef

# $(call asap7_libs,CORNER,THRESHOLDS,MACROS): cell views of one corner, macros last since the first file sets the units
asap7_libs = $(foreach vt,$(2), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach m,$(3),$(ASAP7_LIB_DIR)/$(m).lib)
asap7_lefs = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach m,$(2),$(ASAP7_LEF_DIR)/$(m).lef)

# DFFHQx4 has no scan twin and the others need a clock or reset that the design never has
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*

# $(call synth_rule,TOP,SDC,SOURCES,THRESHOLDS,MACROS,BLACKBOXES)
# writes $(BUILD)/synth_TOP/TOP.v with its reports and the stages for the equivalence check
define synth_rule
$(BUILD)/synth_$(1)/$(1).v: $(call content,$(3) $(2) $(wildcard $(ROOT)/constraints/$(1)_*.sdc) $(ROOT)/tools/synth_vpk.tcl)
	mkdir -p $(BUILD)/synth_$(1)
	SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LIBS="$(call asap7_libs,SS,$(4),$(5))" \
	SYNTH_LEFS="$(call asap7_lefs,$(4),$(5))" \
	SYNTH_BLACKBOXES="$(6)" \
	TMPDIR=/tmp \
	$(SYNTH_EXE) --run-record $(BUILD)/synth_$(1)/run.json $(ROOT)/tools/synth_vpk.tcl \
	  $(1) $(2) $(BUILD)/synth_$(1) $(3) > $(BUILD)/synth_$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth_$(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(BUILD)/synth_$(1)/synth.log || true
endef

# $(call synth_run,TOP,SDC,OUT,SOURCES,THRESHOLDS,MACROS,BLACKBOXES): one synthesis into folder OUT, as a recipe line
synth_run = mkdir -p $(3) && SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_LIBS="$(call asap7_libs,SS,$(5),$(6))" SYNTH_LEFS="$(call asap7_lefs,$(5),$(6))" \
  SYNTH_BLACKBOXES="$(7)" TMPDIR=/tmp \
  $(SYNTH_EXE) --run-record $(3)/run.json $(ROOT)/tools/synth_vpk.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1 \
  || { tail -30 $(3)/synth.log; exit 1; }
