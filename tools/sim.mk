# the simulator: four-state runs of the bench, compiled and run at once
SIM := poppy
SIM_BENCH = $(SIM) sim --top act_tracker_tb -f

# Verilator builds the bench the way the sign-off does
VERILATOR ?= verilator
VERILATOR_BENCH = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top act_tracker_tb

# netlist and reset runs: four states from X, the kit's cell models without their timing
SIM_THREADS ?= 4
SIM_RTL = $(SIM) sim --threads $(SIM_THREADS) --top
SIM_GATE = $(SIM) sim -nospecify --threads $(SIM_THREADS) --top
