# Fling-AMB build

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4
SIGNOFF_CONFIG := signoff/amb_chip.toml

.PHONY: all ci test signoff-function signoff clean

all: place

-include tb/tb.mk
-include flow/sources.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include flow/power/power.mk
-include flow/checks/checks.mk
-include flow/scan_ir/scan_ir.mk
-include flow/power/ir.mk
-include flow/views.mk
-include tests/idle_clocks/idle_clocks.mk

# sign-off groups that need only the sources
signoff-function: sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(THREADS)

# continuous integration: function checks, the idle clock check, the layout-rule
# checks on their test layouts, every bench run at queue depths 8 and 24, then
# the flow through placement
ci: signoff-function check-idle-clocks test-layout-rules bench-depths place signoff-early

test: ci

# the whole design from a clean checkout to GDS, then sign-off and the project's checks;
# every step runs, and the target fails if any of them failed; the layout-rule
# checks run beside the rest
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures
signoff: final
	status=0; \
	mkdir -p build/checks; \
	$(MAKE) -k layout-rules > build/checks/layout_rules.log 2>&1 & rules=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k bench bench-depths insertion scan-flush project-checks views || status=1; \
	$(MAKE) scan-ir SCAN_IR_SPEF=build/signoff/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) power-budget POWER_ODB=build/flow/6_final.odb POWER_DIR=build/power_final \
	    POWER_SPEF=build/signoff/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) workload-ir POWER_ODB=build/flow/6_final.odb POWER_DIR=build/power_final \
	    POWER_SPEF=build/signoff/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) power-breakdown POWER_ODB=build/flow/6_final.odb POWER_DIR=build/power_final \
	    POWER_SPEF=build/signoff/parasitics/typ_1p20V_25C.spef || status=1; \
	$(MAKE) gate-extra || status=1; \
	$(MAKE) checksums || status=1; \
	wait $$rules || status=1; \
	cat build/checks/layout_rules.log; \
	exit $$status

clean:
	rm -rf build/*
