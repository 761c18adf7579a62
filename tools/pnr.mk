# laypnr runs the layout: the flow's own steps and the project's scripts
PNR_EXE := /usr/local/bin/laypnr

# $(call pnr_flow,CONFIG,WORK,THREADS) runs OpenROAD-flow-scripts' make on laypnr
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) NUM_CORES=$(3) OPENROAD_EXE=$(PNR_EXE)

# $(call pnr_script,THREADS,LOG) runs one script of the project, named after it
pnr_script = $(PNR_EXE) -exit -no_init -no_splash -threads $(1) -log $(2)
