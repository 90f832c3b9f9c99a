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
-include mk/eco.mk
-include mk/eco_tests.mk
-include mk/eco2.mk
-include tools/equivalence.mk

.PHONY: help test lock

help:
	@echo "make test       lock, the sign-off's function checks, placement, floorplan and fault checks, equivalence, early sign-off (CI)"
	@echo "make bench      every bench run on the RTL"
	@echo "make bench-faults                      each throttle-change run on a copy of the RTL without its fix"
	@echo "make model      the Murphi models: miss protocol, table pipeline, cross-channel protocol and their fault copies"
	@echo "make synth      synthesis of $(TOP)"
	@echo "make place      floorplan, power grid, scan and global placement"
	@echo "make scan-sim   scan shift through every chain of the netlist (NETLIST=...)"
	@echo "make reset-sim  four-state reset run of the netlist (NETLIST=...)"
	@echo "make check-manufacturing STAGE_DB=DB   trunk layers, reserved tracks and padding"
	@echo "make check-clocks STAGE_DB=DB          clock insertion delay and skew at the slow corner"
	@echo "make check-cells STAGE_DB=DB           starting utilization and SLVT share"
	@echo "make check-faults                      the layout checks on faulty copies of the placed design"
	@echo "make check-trunk-repair                the ECO stage's trunk repair on a routed copy with a trunk wire on M3"
	@echo "make views views-commit                the hand-off views, and the LEF and Liberty copied into views/"
	@echo "make check-abstract                    pins, keep-out, reserved tracks and supply pins of the written LEF"
	@echo "make views-rules                       the hand-off rule-check report on the final database"
	@echo "make model-compare model-compare-fault  Liberty arcs against the port budgets and the flat timing"
	@echo "make exceptions                        endpoints under each timing exception, by mode"
	@echo "make signoff    rebuild both grades from a clean tree and run both sign-offs (SIGNOFF_FLAGS=--release --record)"
	@echo "GRADE=7200      any layout or check target for the DDR5-7200 grade, in build/flow_7200 (default GRADE=6400)"

lock:
	signoff lock
