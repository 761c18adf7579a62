# Poppy for daily runs, Verilator as the sign-off check builds the bench
SIM_THREADS ?= $(THREADS)
SIM_SEED ?= 1

SIM_RUN = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED)
SIM_RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module vpk_top

SIM_BUILD = verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --x-assign unique --x-initial unique
SIM_BUILD_EXE = Vtb
SIM_BUILD_RUN = +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)
SIM_BUILD_LOG_FILTER = grep -v '^- '

# gate-level netlists run without their cells' timing paths and checks; the option naming the top comes last
SIM_NETLIST = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify --top
