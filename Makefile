SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
TOP := act_tracker
MISS_ENTRIES ?= 32

-include tools/sim.mk
-include tools/flow.mk
-include mk/bench.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/gatesim.mk
-include mk/backend.mk
-include mk/signoff.mk
-include mk/checks.mk

.PHONY: help test lock

help:
	@echo "make test       lock check, lint and every bench run (what CI runs first)"
	@echo "make bench      every bench run on the RTL"
	@echo "make model      the Murphi models of the miss protocol and the table pipeline"
	@echo "make synth      synthesis of $(TOP)"
	@echo "make place      floorplan, power grid, scan and global placement"
	@echo "make scan-sim   scan shift through every chain of the netlist (NETLIST=...)"
	@echo "make reset-sim  four-state reset run of the netlist (NETLIST=...)"
	@echo "make check-manufacturing STAGE_DB=DB   trunk layers, reserved tracks and padding"
	@echo "make check-clocks STAGE_DB=DB          clock insertion delay and skew at the slow corner"
	@echo "make check-cells STAGE_DB=DB           starting utilization and SLVT share"
	@echo "make check-faults                      the layout checks on faulty copies of the placed design"
	@echo "make check-trunk-repair                the ECO stage's trunk repair on a routed copy with a trunk wire on M3"
	@echo "make signoff    rebuild from a clean tree and run the sign-off"

lock:
	signoff lock
