-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
include tools/check.mk
-include tools/equiv.mk
