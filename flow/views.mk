# hand-off views of both levels from the final routed databases, collected in one folder
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_THREADS ?= 4

# inputs: the final layouts of both levels and the checkout's constraints
VIEWS_TOP_DIR ?= $(TOP_DIR)
VIEWS_SLICE_DIR ?= $(SLICE_DIR)
VIEWS_TOP_DB ?= $(VIEWS_TOP_DIR)/results/asap7/$(TOP)/base/6_final.odb
VIEWS_SLICE_DB ?= $(VIEWS_SLICE_DIR)/results/asap7/$(SLICE)/base/6_final.odb
VIEWS_TOP_GDS ?= $(VIEWS_TOP_DIR)/$(TOP).gds
VIEWS_SLICE_GDS ?= $(VIEWS_SLICE_DIR)/$(SLICE).gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_DIR)/$(TOP).v
VIEWS_SLICE_NETLIST ?= $(VIEWS_SLICE_DIR)/$(SLICE).v
VIEWS_TOP_DEF ?= $(VIEWS_TOP_DIR)/$(TOP).def
VIEWS_SLICE_DEF ?= $(VIEWS_SLICE_DIR)/$(SLICE).def
VIEWS_SLICE_ABSTRACT ?= $(VIEWS_SLICE_DIR)/abstract
VIEWS_TOP_CHAINS ?= $(VIEWS_TOP_DIR)/scan_chains.txt
VIEWS_SLICE_CHAINS ?= $(VIEWS_SLICE_DIR)/results/asap7/$(SLICE)/base/scan_chains.txt
VIEWS_SDC ?= $(ROOT)/constraints
VIEWS_TEST_ORDER ?= $(CHECK_DIR)/mbist/vpk_macro_test_order.txt
VIEWS_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func mbist shift
VIEWS_SUPPLY_LAYERS := M8 M9

# the Liberty header's comment on every model of either level
VIEWS_ESTIMATE := Estimate: the SRAM macros (fakeram7_64x28, fakeregfile_128x64) have a typical view only, taken at every corner \
  with a derate of 10% on their arcs from the constraints. The delay arcs carry no on-chip variation: time them with the \
  block derate of 0.95 early and 1.05 late.

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/, \
  $(TOP).gds $(SLICE).gds $(TOP).lef $(SLICE).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(SLICE)_$(corner).lib) \
  $(TOP).v $(SLICE).v $(TOP).spef $(SLICE).spef \
  $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc $(SLICE)_$(mode).sdc) \
  $(SLICE)_budgets.txt $(TOP)_scan_chains.txt vpk_macro_test_order.txt)

VIEWS_SCRIPTS := $(ROOT)/flow/scripts
# $(call views_run,SCRIPT,LOG): one session of the router on a script of flow/scripts
views_run = $(call pnr_script,$(VIEWS_THREADS),$(VIEWS_WORK)/$(2).log) $(VIEWS_SCRIPTS)/$(1)

# $(call views_record,GROUP,SOURCE): the file's line in the manifest, with the commit that made it
views_record = mkdir -p $(VIEWS_WORK)/records && \
  state=$$(test -z "$$(git -C $(ROOT) status --porcelain --untracked-files=no)" && echo clean || echo modified) && \
  echo "$(notdir $@) $(1) $$(git -C $(ROOT) rev-parse HEAD) $$state $(abspath $(2))" > $(VIEWS_WORK)/records/$(notdir $@)

# $(call views_mark,IN,OUT): a copy of a timing model whose header says what it rests on
views_mark = sed '0,/^  comment : "";$$/s//  comment : "$(VIEWS_ESTIMATE)";/' $(1) > $(2) && grep -q '^  comment : "Estimate:' $(2)

.PHONY: views views_gds views_lef views_lib views_netlist views_spef views_sdc views_lists

views: $(VIEWS_DIR)/MANIFEST.txt

views_gds: $(addprefix $(VIEWS_DIR)/,$(TOP).gds $(SLICE).gds)
views_lef: $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(SLICE).lef)
views_lib: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(SLICE)_$(corner).lib)
views_netlist: $(addprefix $(VIEWS_DIR)/,$(TOP).v $(SLICE).v)
views_spef: $(addprefix $(VIEWS_DIR)/,$(TOP).spef $(SLICE).spef)
views_sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc $(VIEWS_DIR)/$(SLICE)_$(mode).sdc)
views_lists: $(addprefix $(VIEWS_DIR)/,$(SLICE)_budgets.txt $(TOP)_scan_chains.txt vpk_macro_test_order.txt)

# layout
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@
	$(call views_record,views_gds,$<)

$(VIEWS_DIR)/$(SLICE).gds: $(VIEWS_SLICE_GDS)
	mkdir -p $(@D)
	cp $< $@
	$(call views_record,views_gds,$<)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_TOP_GDS) $(call content,$(VIEWS_SCRIPTS)/views_lef.tcl)
	mkdir -p $(@D) $(VIEWS_WORK)
	test -f $(VIEWS_TOP_DB)
	VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_LEF=$@ VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" $(call views_run,views_lef.tcl,$(TOP)_lef)
	$(call views_record,views_lef,$(VIEWS_TOP_DB))

# the slice's routed abstract and models come with its TT model, the last that its views target writes
$(VIEWS_DIR)/$(SLICE).lef: $(VIEWS_SLICE_ABSTRACT)/$(SLICE)_TT.lib
	mkdir -p $(@D)
	cp $(VIEWS_SLICE_ABSTRACT)/$(SLICE).lef $@
	$(call views_record,views_lef,$(VIEWS_SLICE_ABSTRACT)/$(SLICE).lef)

# parasitics: the rules hold one process corner, so each level has one SPEF for all three corners
$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_TOP_GDS) $(call content,$(VIEWS_SCRIPTS)/views_parasitics.tcl)
	mkdir -p $(@D) $(VIEWS_WORK)
	test -f $(VIEWS_TOP_DB)
	VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_SPEF=$@ VIEWS_RULES=$(VIEWS_RULES) $(call views_run,views_parasitics.tcl,$(TOP)_spef)
	$(call views_record,views_spef,$(VIEWS_TOP_DB))

$(VIEWS_DIR)/$(SLICE).spef: $(VIEWS_SLICE_GDS) $(call content,$(VIEWS_SCRIPTS)/views_parasitics.tcl)
	mkdir -p $(@D) $(VIEWS_WORK)
	test -f $(VIEWS_SLICE_DB)
	VIEWS_DB=$(VIEWS_SLICE_DB) VIEWS_SPEF=$@ VIEWS_RULES=$(VIEWS_RULES) $(call views_run,views_parasitics.tcl,$(SLICE)_spef)
	$(call views_record,views_spef,$(VIEWS_SLICE_DB))

# timing models: one session a corner, with the slice's own view of that corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(SLICE)_%.lib \
  $(call content,$(VIEWS_SCRIPTS)/views_model.tcl $(wildcard $(VIEWS_SDC)/$(TOP)_*.sdc))
	VIEWS_LIBS="$(call asap7_libs,$*,$(TOP_VT)) $(VIEWS_DIR)/$(SLICE)_$*.lib" VIEWS_DB=$(VIEWS_TOP_DB) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef VIEWS_SDC=$(VIEWS_SDC)/$(TOP)_abstract.sdc VIEWS_NAME=$(TOP)_$* \
	  VIEWS_MODEL=$(VIEWS_WORK)/$(TOP)_$*.lib $(call views_run,views_model.tcl,$(TOP)_$*_lib)
	$(call views_mark,$(VIEWS_WORK)/$(TOP)_$*.lib,$@)
	$(call views_record,views_lib,$(VIEWS_TOP_DB))

$(VIEWS_DIR)/$(SLICE)_%.lib: $(VIEWS_SLICE_ABSTRACT)/$(SLICE)_TT.lib
	mkdir -p $(@D)
	$(call views_mark,$(VIEWS_SLICE_ABSTRACT)/$(SLICE)_$*.lib,$@)
	$(call views_record,views_lib,$(VIEWS_SLICE_ABSTRACT)/$(SLICE)_$*.lib)

# the netlists come with the GDS
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_TOP_GDS)
	mkdir -p $(@D)
	cp $(VIEWS_TOP_NETLIST) $@
	$(call views_record,views_netlist,$(VIEWS_TOP_NETLIST))

$(VIEWS_DIR)/$(SLICE).v: $(VIEWS_SLICE_GDS)
	mkdir -p $(@D)
	cp $(VIEWS_SLICE_NETLIST) $@
	$(call views_record,views_netlist,$(VIEWS_SLICE_NETLIST))

# constraints of each mode as the timer writes them, the port budgets' reference register resolved
# on the layout at SS and FF, so that they no longer source the sign-off installation's helper
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(SLICE)_SS.lib $(VIEWS_DIR)/$(SLICE)_FF.lib \
  $(call content,$(VIEWS_SCRIPTS)/views_sdc.tcl $(wildcard $(VIEWS_SDC)/$(TOP)_*.sdc))
	VIEWS_LIBS_SS="$(call asap7_libs,SS,$(TOP_VT)) $(VIEWS_DIR)/$(SLICE)_SS.lib" \
	  VIEWS_LIBS_FF="$(call asap7_libs,FF,$(TOP_VT)) $(VIEWS_DIR)/$(SLICE)_FF.lib" \
	  VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef VIEWS_SDC=$(VIEWS_SDC)/$(TOP)_$*.sdc VIEWS_OUT=$@ \
	  $(call views_run,views_sdc.tcl,$(TOP)_$*_sdc)
	$(call views_record,views_sdc,$(VIEWS_SDC)/$(TOP)_$*.sdc)

$(VIEWS_DIR)/$(SLICE)_%.sdc: $(VIEWS_DIR)/$(SLICE).spef $(call content,$(VIEWS_SCRIPTS)/views_sdc.tcl $(wildcard $(VIEWS_SDC)/$(SLICE)_*.sdc))
	VIEWS_LIBS_SS="$(call asap7_libs,SS,$(SLICE_VT),$(SLICE_MACROS))" \
	  VIEWS_LIBS_FF="$(call asap7_libs,FF,$(SLICE_VT),$(SLICE_MACROS))" \
	  VIEWS_DB=$(VIEWS_SLICE_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(SLICE).spef VIEWS_SDC=$(VIEWS_SDC)/$(SLICE)_$*.sdc VIEWS_OUT=$@ \
	  $(call views_run,views_sdc.tcl,$(SLICE)_$*_sdc)
	$(call views_record,views_sdc,$(VIEWS_SDC)/$(SLICE)_$*.sdc)

# lists for test and integration
$(VIEWS_DIR)/$(SLICE)_budgets.txt: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(SLICE)_$(mode).sdc) \
  $(call content,$(ROOT)/checks/views_budgets.py)
	python3 checks/views_budgets.py --out $@ $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_DIR)/$(SLICE)_$(mode).sdc)
	$(call views_record,views_lists,$(VIEWS_SDC)/$(SLICE)_common.sdc)

$(VIEWS_DIR)/$(TOP)_scan_chains.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(SLICE).v
	$(MAKE) --no-print-directory scan_chain_list SCAN_TOP_NETLIST=$(VIEWS_DIR)/$(TOP).v SCAN_SLICE_NETLIST=$(VIEWS_DIR)/$(SLICE).v \
	  SCAN_TOP_CHAINS=$(VIEWS_TOP_CHAINS) SCAN_SLICE_CHAINS=$(VIEWS_SLICE_CHAINS)
	mkdir -p $(@D)
	cp $(SCAN_LIST) $@
	$(call views_record,views_lists,$(SCAN_LIST))

# the list comes from its own target, which must exist
$(VIEWS_DIR)/vpk_macro_test_order.txt: macro_test_order
	test -s $(VIEWS_TEST_ORDER)
	mkdir -p $(@D)
	cp $(VIEWS_TEST_ORDER) $@
	$(call views_record,views_lists,$(VIEWS_TEST_ORDER))

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_FILES) $(call content,$(ROOT)/checks/views_manifest.py)
	python3 checks/views_manifest.py write --views $(VIEWS_DIR) --records $(VIEWS_WORK)/records \
	  --rules $(VIEWS_RULES) --out $@ $(notdir $(VIEWS_FILES))
	cat $@

# read-back of the collected views: the manifest's checksums, each GDS in the layout viewer, the abstracts
# in the layout tool and each level's netlist with its Liberty, SPEF and SDC in the timer, every mode at SS and FF
.PHONY: views_check views_check_fault
VIEWS_CHECK_DIR ?= $(CHECK_DIR)/views
VIEWS_CHECK_PARTS ?= manifest gds lef timing
VIEWS_CHECK_LEVELS ?= $(TOP) $(SLICE)
VIEWS_CHECK_MODES ?= $(VIEWS_MODES)
VIEWS_CHECK_CORNERS ?= SS FF

# $(call views_libs,LEVEL,CORNER): the cell views that a level's netlist links to
views_libs = $(if $(filter $(TOP),$(1)),$(call asap7_libs,$(2),$(TOP_VT)) $(VIEWS_DIR)/$(SLICE)_$(2).lib,\
  $(call asap7_libs,$(2),$(SLICE_VT),$(SLICE_MACROS)))
views_die = $$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print $$3 / units, $$4 / units, $$7 / units, $$8 / units; exit }' $(1))
# $(call views_check_run,NAME,COMMAND): one read-back, its output kept, a failure counted
views_check_run = { $(2) > $(VIEWS_CHECK_DIR)/$(1).out 2>&1 || { status=1; grep -h '^FAIL' $(VIEWS_CHECK_DIR)/$(1).out \
  || { echo "FAIL $(1): the run stopped"; tail -3 $(VIEWS_CHECK_DIR)/$(1).out; }; }; }
views_check_runs = $(words $(if $(filter manifest,$(VIEWS_CHECK_PARTS)),1) \
  $(if $(filter gds,$(VIEWS_CHECK_PARTS)),1 1) $(if $(filter lef,$(VIEWS_CHECK_PARTS)),1 1) \
  $(if $(filter timing,$(VIEWS_CHECK_PARTS)),$(foreach level,$(VIEWS_CHECK_LEVELS),$(foreach mode,$(VIEWS_CHECK_MODES),$(VIEWS_CHECK_CORNERS)))))

views_check:
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/summary.txt $(VIEWS_CHECK_DIR)/*.out
	@status=0; \
	$(if $(filter manifest,$(VIEWS_CHECK_PARTS)), \
	  $(call views_check_run,manifest,python3 checks/views_manifest.py verify --views $(VIEWS_DIR)); \
	  grep -h '^views manifest' $(VIEWS_CHECK_DIR)/manifest.out >> $(VIEWS_CHECK_DIR)/summary.txt;) \
	$(if $(filter gds,$(VIEWS_CHECK_PARTS)), \
	  $(call views_check_run,gds_$(TOP),klayout -b -r checks/views_check_gds.py -rd gds=$(VIEWS_DIR)/$(TOP).gds -rd top=$(TOP) \
	    -rd die="$(call views_die,$(VIEWS_TOP_DEF))" -rd child=$(SLICE) -rd count=8); \
	  $(call views_check_run,gds_$(SLICE),klayout -b -r checks/views_check_gds.py -rd gds=$(VIEWS_DIR)/$(SLICE).gds -rd top=$(SLICE) \
	    -rd die="$(call views_die,$(VIEWS_SLICE_DEF))"); \
	  grep -h '^views gds' $(VIEWS_CHECK_DIR)/gds_*.out >> $(VIEWS_CHECK_DIR)/summary.txt;) \
	$(if $(filter lef,$(VIEWS_CHECK_PARTS)), \
	  $(call views_check_run,lef,VIEWS_STEP=lef VIEWS_DIR=$(VIEWS_DIR) VIEWS_SUMMARY=$(VIEWS_CHECK_DIR)/summary.txt \
	    VIEWS_LEFS="$(call asap7_lefs,$(TOP_VT),$(SLICE_MACROS))" VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" \
	    VIEWS_DEF_$(TOP)=$(VIEWS_TOP_DEF) VIEWS_DEF_$(SLICE)=$(VIEWS_SLICE_DEF) \
	    $(call pnr_script,$(VIEWS_THREADS),$(VIEWS_CHECK_DIR)/lef.log) checks/views_check.tcl);) \
	$(if $(filter timing,$(VIEWS_CHECK_PARTS)), \
	  $(foreach level,$(VIEWS_CHECK_LEVELS),$(foreach mode,$(VIEWS_CHECK_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS), \
	    $(call views_check_run,$(level)_$(mode)_$(corner),VIEWS_STEP=timing VIEWS_DIR=$(VIEWS_DIR) \
	      VIEWS_SUMMARY=$(VIEWS_CHECK_DIR)/summary.txt VIEWS_LEVEL=$(level) VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) \
	      VIEWS_LIBS="$(call views_libs,$(level),$(corner))" \
	      $(call pnr_script,$(VIEWS_THREADS),$(VIEWS_CHECK_DIR)/$(level)_$(mode)_$(corner).log) checks/views_check.tcl);)))) \
	touch $(VIEWS_CHECK_DIR)/summary.txt; \
	cat $(VIEWS_CHECK_DIR)/summary.txt; \
	runs=$$(grep -c '^views ' $(VIEWS_CHECK_DIR)/summary.txt); \
	if [ $$status -eq 0 ] && [ $$runs -eq $(views_check_runs) ]; then echo "VIEWS CHECK PASS"; \
	else echo "VIEWS CHECK FAIL ($$runs of $(views_check_runs) read-backs passed)"; exit 1; fi

views_check_fault:
	checks/views_check_fault.sh $(VIEWS_DIR) $(VIEWS_CHECK_DIR)/fault "$(MAKE) --no-print-directory views_check"

# each level's timing model against flat timing of its netlists on the same layout, port by port, at every
# corner, in each mode and in the constraints that the models are written from
.PHONY: views_model_compare views_model_compare_fault
VIEWS_COMPARE_DIR ?= $(CHECK_DIR)/views_compare
VIEWS_COMPARE_MODELS ?= $(VIEWS_DIR)
VIEWS_COMPARE_LEVELS ?= $(TOP) $(SLICE)
VIEWS_COMPARE_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_COMPARE_MODES ?= $(VIEWS_MODES) abstract
VIEWS_COMPARE_LIMIT ?= 1.0
# the port driver that the constraints of both levels give
VIEWS_COMPARE_DRIVER ?= BUFx2_ASAP7_75t_R

# $(call views_compare_flat,LEVEL,CORNER): the level's netlists, parasitics and cell views
views_compare_flat = $(if $(filter $(TOP),$(1)), \
  COMPARE_LIBS="$(call asap7_libs,$(2),$(TOP_VT),$(SLICE_MACROS))" \
  COMPARE_NETLISTS="$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(SLICE).v" COMPARE_SPEF=$(VIEWS_DIR)/$(TOP).spef \
  COMPARE_CHILD=$(SLICE) COMPARE_CHILD_COUNT=8 COMPARE_CHILD_SPEF=$(VIEWS_DIR)/$(SLICE).spef, \
  COMPARE_LIBS="$(call asap7_libs,$(2),$(SLICE_VT),$(SLICE_MACROS))" \
  COMPARE_NETLISTS=$(VIEWS_DIR)/$(SLICE).v COMPARE_SPEF=$(VIEWS_DIR)/$(SLICE).spef)
# $(call views_compare_run,LEVEL,CORNER,MODE,SIDE): one timing run; the model is timed once a corner
views_compare_run = COMPARE_LEVEL=$(1) COMPARE_CORNER=$(2) COMPARE_MODE=$(3) COMPARE_SIDE=$(4) \
  COMPARE_SDC=$(VIEWS_SDC)/$(1)_$(3).sdc COMPARE_DRIVER=$(VIEWS_COMPARE_DRIVER) \
  COMPARE_OUT=$(VIEWS_COMPARE_DIR)/$(1)_$(2)_$(if $(filter model,$(4)),model,$(3)) \
  $(if $(filter model,$(4)),COMPARE_LIBS="$(VIEWS_COMPARE_MODELS)/$(1)_$(2).lib $(call asap7_libs,$(2),RVT)" \
    COMPARE_NETLISTS=$(VIEWS_DIR)/$(1).v,$(call views_compare_flat,$(1),$(2))) \
  $(call pnr_script,$(VIEWS_THREADS),$(VIEWS_COMPARE_DIR)/$(1)_$(2)_$(3)_$(4).log) checks/views_model_compare.tcl > /dev/null \
  || { echo "$(1) $(2) $(3) $(4): the timing run stopped"; grep -m 3 -E '^(\[ERROR|Error)' $(VIEWS_COMPARE_DIR)/$(1)_$(2)_$(3)_$(4).log; }

views_model_compare: $(foreach level,$(VIEWS_COMPARE_LEVELS),$(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_MODELS)/$(level)_$(corner).lib)) \
  $(addprefix $(VIEWS_DIR)/,$(TOP).v $(SLICE).v $(TOP).spef $(SLICE).spef)
	mkdir -p $(VIEWS_COMPARE_DIR)
	rm -f $(VIEWS_COMPARE_DIR)/*.txt $(VIEWS_COMPARE_DIR)/*.log
	@$(foreach level,$(VIEWS_COMPARE_LEVELS),$(foreach corner,$(VIEWS_COMPARE_CORNERS), \
	  $(call views_compare_run,$(level),$(corner),abstract,model); \
	  $(foreach mode,$(VIEWS_COMPARE_MODES),$(call views_compare_run,$(level),$(corner),$(mode),flat);))) true
	python3 checks/views_model_table.py $(VIEWS_COMPARE_DIR) --levels $(VIEWS_COMPARE_LEVELS) \
	  --corners $(VIEWS_COMPARE_CORNERS) --modes $(VIEWS_COMPARE_MODES) --limit $(VIEWS_COMPARE_LIMIT)

# the slice's model with the setup check of one scan input made 20 ps optimistic must fail the comparison
views_model_compare_fault: $(VIEWS_DIR)/$(SLICE)_SS.lib $(VIEWS_DIR)/$(SLICE).v $(VIEWS_DIR)/$(SLICE).spef
	checks/views_model_compare_fault.sh $(VIEWS_DIR)/$(SLICE)_SS.lib $(VIEWS_COMPARE_DIR)/fault \
	  "$(MAKE) --no-print-directory views_model_compare VIEWS_COMPARE_LEVELS=$(SLICE) VIEWS_COMPARE_CORNERS=SS \
	  VIEWS_COMPARE_MODES=shift"
