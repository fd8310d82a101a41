# Project checks of the targets that the sign-off command does not measure

CHECKS_DIR := build/checks
CHECKS_OPENROAD := openroad -no_init -exit
# Databases and netlists default to the latest stage present, see each script
UTILIZATION_DB ?=
PASS_DB ?=
PASS_BENCH_LOG ?= build/tb/logs/workload.log
FOUR_STATE_NETLIST ?=
READ_PATH_ODB ?= build/flow/6_final.odb
READ_PATH_DIR ?= $(CHECKS_DIR)

export UTILIZATION_DB PASS_DB PASS_BENCH_LOG FOUR_STATE_NETLIST READ_PATH_ODB READ_PATH_DIR

.PHONY: project-checks check-utilization check-pass-latency check-four-state check-read-path

project-checks: check-utilization check-pass-latency check-four-state check-read-path

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECKS_OPENROAD) flow/checks/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

check-pass-latency:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECKS_OPENROAD) flow/checks/pass_latency.tcl 2>&1 | grep -v "^\[INFO" | tee $(CHECKS_DIR)/pass_latency.log

check-four-state:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; flow/checks/four_state.sh 2>&1 | tee $(CHECKS_DIR)/four_state.log

# Each corner in its own session, so that each extracts at its own RC
check-read-path:
	@mkdir -p $(READ_PATH_DIR)
	set -o pipefail; status=0; for corner in slow fast; do \
		READ_PATH_CORNER=$$corner $(CHECKS_OPENROAD) flow/checks/read_path.tcl 2>&1 | grep -v "^\[INFO" \
			| tee $(READ_PATH_DIR)/read_path_$$corner.log || status=1; \
	done; exit $$status

# Layout rules of the kit that the sign-off command's deck does not show: the
# antenna rule with a diode or driver counted only from the metal that joins
# it (flow/checks/antenna_strict.sh), and TopMetal2's space beside a wide line
# (flow/checks/tm2_space.drc). The first takes over half an hour on the chip.
LAYOUT_GDS ?= build/flow/6_final.gds
ANTENNA_ALLOWANCE ?= 220

.PHONY: layout-rules check-antenna check-tm2-space test-layout-rules

layout-rules: check-tm2-space check-antenna

check-antenna:
	@mkdir -p $(CHECKS_DIR)
	flow/checks/antenna_strict.sh $(LAYOUT_GDS) amb_chip $(CHECKS_DIR)/antenna_strict $(ANTENNA_ALLOWANCE)

check-tm2-space:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; klayout -b -r flow/checks/tm2_space.drc -rd input=$(LAYOUT_GDS) -rd topcell=amb_chip \
	    -rd report=$(abspath $(CHECKS_DIR))/tm2_space.txt 2>&1 | tee $(CHECKS_DIR)/tm2_space.log

# Each of these checks on a layout that must fail it and on one that must pass it
test-layout-rules:
	tests/antenna/run.sh
