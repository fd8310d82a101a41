# Functional ECO 1 benches

ECO1_DIR ?= build/eco1
ECO1_SRC ?= $(ECO1_DIR)/src
ECO1_TB := $(ECO1_DIR)/tb
ECO1_TB_RUNS := $(TB_RUNS) counters

# The probe is bound into config_regs and prints the core cycle of every
# counter write that meets its event. Sign-off's bench may not reach inside
# the design, so only these targets compile it.
ECO1_TB_PROBE := tb/counter_probe.sv

# Failures that the locked bench must show around the patched RTL, one
# pattern and reason each; any other failure, or one of these missing,
# fails eco1-bench-locked
ECO1_LOCKED_FAILS := \
	'answer of register 0x00 value 0x000001|the version field reads 0x02 in release 1.2, 0x01 in release 1.1'

.PHONY: eco1-bench eco1-bench-locked eco1-gate-counters

# Run every run of one bench build and list the failed checks. A run passes
# when its last line is BENCH PASS, probe lines aside.
define eco1_run_bench
	@mkdir -p $(1)/logs
	@passed=0; failed=0; \
	for run in $(2); do \
		start=$$(date +%s.%N); \
		$(1)/obj/amb_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(1)/logs/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v "^- \|^PROBE" $(1)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
		   ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(1)/logs/$$run.log; then \
			passed=$$((passed + 1)); echo "pass  $$run  $${seconds} s"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$run  $${seconds} s"; \
		fi; \
	done; \
	grep -h "^FIGURE" $(1)/logs/workload.log; \
	echo "$$passed passed, $$failed failed"; \
	echo $$failed > $(1)/failed_runs
endef

# Patched bench and model around the patched RTL, from the copy
eco1-bench: $(ECO1_SRC)/.patched
	@mkdir -p $(ECO1_TB)/patched
	cd $(ECO1_SRC) && $(TB_VERILATOR) --Mdir $(abspath $(ECO1_TB)/patched/obj) -o amb_tb \
	    $(TB_FILES) $(ECO1_TB_PROBE) $(TB_DUT) > $(abspath $(ECO1_TB)/patched/build.log) 2>&1 \
	    || (tail -40 $(abspath $(ECO1_TB)/patched/build.log); exit 1)
	$(call eco1_run_bench,$(ECO1_TB)/patched,$(ECO1_TB_RUNS))
	@grep -h "^PROBE" $(ECO1_TB)/patched/logs/counters.log
	@grep -h "BENCH FAIL" $(ECO1_TB)/patched/logs/*.log | head -20
	@test "$$(cat $(ECO1_TB)/patched/failed_runs)" -eq 0

# Locked bench and model of the checkout around the patched RTL
eco1-bench-locked: $(ECO1_SRC)/.patched
	@mkdir -p $(ECO1_TB)/locked
	$(TB_VERILATOR) --Mdir $(ECO1_TB)/locked/obj -o amb_tb $(TB_FILES) \
	    $$(sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/rtl/files.f) $(TB_KIT_MODELS) > $(ECO1_TB)/locked/build.log 2>&1 \
	    || (tail -40 $(ECO1_TB)/locked/build.log; exit 1)
	$(call eco1_run_bench,$(ECO1_TB)/locked,$(TB_RUNS))
	@status=0; \
	grep -H "BENCH FAIL [0-9.]* ns:\|BENCH FAIL watchdog\|%Error\|Assertion failed" $(ECO1_TB)/locked/logs/*.log \
	    | sed 's|^$(ECO1_TB)/locked/logs/||; s|\.log:| |' > $(ECO1_TB)/locked/failures; \
	for run in $(TB_RUNS); do \
		grep -v "^- " $(ECO1_TB)/locked/logs/$$run.log | tail -n 1 | grep -q "^BENCH PASS$$\|^BENCH FAIL [0-9]* errors$$" \
		    || echo "$$run did not finish" >> $(ECO1_TB)/locked/failures; \
	done; \
	while read -r run message; do \
		reason=""; \
		for entry in $(ECO1_LOCKED_FAILS); do \
			echo "$$message" | grep -q -- "$${entry%%|*}" && { reason="$${entry#*|}"; break; }; \
		done; \
		if [ -n "$$reason" ]; then echo "expected    $$run: $$message ($$reason)"; \
		else echo "UNEXPECTED  $$run: $$message"; status=1; fi; \
	done < $(ECO1_TB)/locked/failures; \
	for entry in $(ECO1_LOCKED_FAILS); do \
		grep -q -- "$${entry%%|*}" $(ECO1_TB)/locked/failures \
		    || { echo "MISSING     no failure for: $${entry#*|}"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "locked bench: exactly the expected checks fail"; fi; \
	exit $$status

# The counters run at gate level. Sign-off's gate-level runs take the
# twelve runs of the locked bench, and the counters run is a sign-off extra
# bench, so this target runs it on a netlist written from ECO1_GATE_ODB, by
# default the final ECO database. The build is that of the power runs
# (flow/power/power.mk): the patched bench and model around the netlist, the
# kit's combinational models and flow/power/sim_cells.v. The counter probe
# is not bound, since the netlist has no config_regs module. A run passes as
# in eco1_run_bench. Seen to fail: with ECO1_GATE_ODB=build/flow/6_final.odb
# (the base of release 1.2, without the ECO) the run fails 25 checks, from
# the version field, the busy slot that finds no write to meet and the
# counts after each subtraction on.
ECO1_GATE_ODB ?= $(ECO1_FLOW)/6_final.odb
ECO1_GATE_DIR ?= $(ECO1_DIR)/power_final
ECO1_GATE_LOG := $(ECO1_GATE_DIR)/gate/counters.log

eco1-gate-counters: $(ECO1_SRC)/.patched
	$(MAKE) $(ECO1_GATE_DIR)/sim/obj/power_tb POWER_ODB=$(ECO1_GATE_ODB) POWER_DIR=$(ECO1_GATE_DIR) \
	    TB_FILES="$(ECO1_TB_FILES)"
	@mkdir -p $(dir $(ECO1_GATE_LOG))
	@echo "gate-level counters run on $(ECO1_GATE_ODB)"
	@start=$$(date +%s); \
	$(ECO1_GATE_DIR)/sim/obj/power_tb +test=counters +period_ns=$(TB_PERIOD_NS) > $(ECO1_GATE_LOG) 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "BENCH FAIL" $(ECO1_GATE_LOG) | head -20; \
	if [ "$$(grep -v "^- " $(ECO1_GATE_LOG) | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(ECO1_GATE_LOG); then \
		echo "pass  counters at gate level  $${seconds} s"; \
	else \
		echo "FAIL  counters at gate level  $${seconds} s, see $(ECO1_GATE_LOG)"; exit 1; \
	fi
