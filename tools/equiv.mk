# eqcheck, the equivalence of each level's last netlist with the RTL
EQUIV_EXE := eqcheck
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_WALL ?= 1800

# the routed netlist once the flow has written it, else the synthesized one
EQUIV_SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE_DIR)/$(SLICE).v) $(SLICE_SYNTH))
EQUIV_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/$(TOP).v) $(TOP_SYNTH))

EQUIV_SLICE_LIBS = $(call asap7_libs,SS,$(SLICE_VT),$(SLICE_MACROS))
EQUIV_TOP_LIBS = $(call asap7_libs,SS,$(TOP_VT))

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))

# $(call equiv_prove,TOP,NETLIST,SOURCES,LIBRARIES,BLACKBOXES,STAGES,FOLDER,EXIT)
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved FOLDER with every input in FOLDER/in. The scan outputs leave both designs,
# since the RTL ties them to 0 and the chains are stitched in layout.
define equiv_prove
test -f $(2) || { echo "equiv: no netlist $(2)"; exit 1; }
test -d $(6) || { echo "equiv: no synthesis stages $(6)"; exit 1; }
mkdir -p $(7)
set -e; cd "$$(realpath $(7))"; rm -rf in; mkdir in; \
$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) --ignore-assertions \
  --remove-port scan_out --threads $(THREADS) --findings in/findings.txt -o in/ref.v $(abspath $(3)) > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }; \
tclsh $(ROOT)/tools/equiv_ports.tcl "$$(realpath $(abspath $(2)))" in/net.v scan_out; \
sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$(call equiv_list,$(4))|" -e "s|@STAGES@|$$(realpath $(abspath $(6)))|" \
  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $(ROOT)/tools/equiv_job.yaml > job.yaml; \
start=$$(date +%s); status=0; \
$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
echo "$(1) from $(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //'; \
test $$status -eq $(8)
endef

.PHONY: equiv_slice equiv_top equiv_fault

equiv_slice:
	$(call equiv_prove,$(SLICE),$(EQUIV_SLICE_NETLIST),$(SLICE_RTL),$(EQUIV_SLICE_LIBS),,$(dir $(SLICE_SYNTH))stages,$(EQUIV_DIR)/$(SLICE),0)

equiv_top:
	$(call equiv_prove,$(TOP),$(EQUIV_TOP_NETLIST),$(TOP_RTL),$(EQUIV_TOP_LIBS),$(SLICE),$(dir $(TOP_SYNTH))stages,$(EQUIV_DIR)/$(TOP),0)

# the first XOR2 of the slice becomes an XNOR2, and the proof must end as not equivalent
equiv_fault:
	test -f $(EQUIV_SLICE_NETLIST)
	mkdir -p $(EQUIV_DIR)
	sed '0,/ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(EQUIV_SLICE_NETLIST) > $(EQUIV_DIR)/$(SLICE)_fault.v
	! cmp -s $(EQUIV_SLICE_NETLIST) $(EQUIV_DIR)/$(SLICE)_fault.v
	$(call equiv_prove,$(SLICE),$(EQUIV_DIR)/$(SLICE)_fault.v,$(SLICE_RTL),$(EQUIV_SLICE_LIBS),,$(dir $(SLICE_SYNTH))stages,$(EQUIV_DIR)/$(SLICE)_fault,1)
