# Fling-AMB testbench targets

TB_BUILD := build/tb
TB_RUNS := workload idle quarter bist retrain skew errors collisions refresh return_clock core_reset modes
TB_PERIOD_NS ?= 7.27
TB_FILES := tb/sram_2p_model.sv model/amb_model_pkg.sv tb/sdram_model.sv tb/amb_tb.sv

# Kit cell, pad and SRAM core models, for the bench build only. The SRAM
# macro itself is tb/sram_2p_model.sv, which adds a collision check to the
# kit's core.
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_KIT_MODELS := \
	$(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(TB_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The design under test; override to build the bench around another model of the chip
TB_DUT ?= -f rtl/files.f $(TB_KIT_MODELS)

# The kit's pad models declare their pad pin inout, which Verilator reads as
# a write to the chip's inputs (ASSIGNIN); the simulation is unaffected.
TB_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	+define+FUNCTIONAL --timescale 1ns/1ps -Itb --top-module amb_tb

.PHONY: bench bench-build bench-depth

bench-build:
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/obj -o amb_tb $(TB_FILES) $(TB_DUT) > $(TB_BUILD)/build.log 2>&1 \
		|| (tail -40 $(TB_BUILD)/build.log; exit 1)

# Build once, run every entry, and fail on any failed run
bench: bench-build
	@mkdir -p $(TB_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/obj/amb_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v "^- " $(TB_BUILD)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
		   ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(TB_BUILD)/logs/$$run.log; then \
			passed=$$((passed + 1)); echo "pass  $$run  $${seconds} s"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$run  $${seconds} s"; \
			grep -m 5 "BENCH FAIL\|%Error" $(TB_BUILD)/logs/$$run.log; \
		fi; \
	done; \
	grep -h "^FIGURE" $(TB_BUILD)/logs/workload.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full load at the smallest and largest accepted queue depth. The bench
# itself sets no parameter, so each depth builds from a copy of the bench
# whose DUT instance carries the override.
bench-depth:
	@grep -q "QUEUE_DEPTH" rtl/amb_chip.sv || (echo "amb_chip has no QUEUE_DEPTH parameter"; exit 1)
	@for depth in 8 24; do \
		mkdir -p $(TB_BUILD)/depth$$depth; \
		sed "s/amb_chip dut (/amb_chip #(.QUEUE_DEPTH($$depth)) dut (/" tb/amb_tb.sv > $(TB_BUILD)/depth$$depth/amb_tb.sv; \
		$(TB_VERILATOR) --Mdir $(TB_BUILD)/depth$$depth/obj -o amb_tb tb/sram_2p_model.sv model/amb_model_pkg.sv tb/sdram_model.sv \
			$(TB_BUILD)/depth$$depth/amb_tb.sv $(TB_DUT) > $(TB_BUILD)/depth$$depth/build.log 2>&1 \
			|| (tail -20 $(TB_BUILD)/depth$$depth/build.log; exit 1); \
		$(TB_BUILD)/depth$$depth/obj/amb_tb +test=workload +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/depth$$depth/workload.log 2>&1; \
		grep -v "^- " $(TB_BUILD)/depth$$depth/workload.log | tail -n 1 | grep -qx "BENCH PASS" || (echo "workload failed at depth $$depth"; exit 1); \
		echo "depth $$depth: $$(grep '^FIGURE read_return_cycles' $(TB_BUILD)/depth$$depth/workload.log)"; \
	done
	@test "$$(grep '^FIGURE read_return_cycles' $(TB_BUILD)/depth8/workload.log)" = \
	      "$$(grep '^FIGURE read_return_cycles' $(TB_BUILD)/depth24/workload.log)" \
	      || (echo "read_return_cycles differs between depths 8 and 24"; exit 1)
	@echo "read_return_cycles equal at depths 8 and 24"
