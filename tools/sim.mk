# the simulator: four-state runs of the bench, compiled and run at once
SIM := poppy
SIM_BENCH = $(SIM) sim --top act_tracker_tb -f

# Verilator builds the bench the way the sign-off does
VERILATOR ?= verilator
VERILATOR_BENCH = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top act_tracker_tb
