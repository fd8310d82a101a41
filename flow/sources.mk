# Patched sources of the design

# The frozen RTL, bench and model stay as they are. Every patch of eco/ is
# applied to a copy, which synthesis, the bench and sign-off read.
SRC_DIR := build/src
SRC_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: sources

sources: $(SRC_DIR)/.patched

# Copy the frozen sources and apply the patches in name order
$(SRC_DIR)/.patched: $(SRC_PATCHES) design.json $(wildcard rtl/*.sv rtl/files.f tb/* model/*.sv)
	rm -rf $(SRC_DIR)
	mkdir -p $(SRC_DIR)
	cp -r rtl tb model design.json $(SRC_DIR)/
	for patch in $(SRC_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(SRC_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	# Name the copy's files from the project root, as sign-off and the bench read them
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(SRC_DIR)/\1/#' -e 's#"tb"#"$(SRC_DIR)/tb"#' $(SRC_DIR)/design.json
	grep -q '"$(SRC_DIR)/rtl/config_regs.sv"' $(SRC_DIR)/design.json
	sed 's#^#$(SRC_DIR)/#' $(SRC_DIR)/rtl/files.f > $(SRC_DIR)/files.f
	touch $@

# The bench, the power runs and the idle clock check build the patched bench
# and model around the patched RTL
TB_FILES := $(SRC_DIR)/tb/sram_2p_model.sv $(SRC_DIR)/model/amb_model_pkg.sv $(SRC_DIR)/tb/sdram_model.sv \
	$(SRC_DIR)/tb/amb_tb.sv
TB_DUT := -f $(SRC_DIR)/files.f $(TB_KIT_MODELS)
TB_VERILATOR := $(subst -Itb,-I$(SRC_DIR)/tb,$(TB_VERILATOR))

bench-build: $(SRC_DIR)/.patched

# Runs of the patched bench beyond sign-off's twelve
TB_EXTRA_RUNS := counters init_writes return_reset_load long_return precharge_zero burst_refresh
TB_RUNS += $(TB_EXTRA_RUNS)

.PHONY: bench-depths

# Every run at the smallest and largest accepted queue depth, each depth
# built from a copy of the bench whose DUT instance carries the override
bench-depths: $(SRC_DIR)/.patched
	@status=0; \
	for depth in 8 24; do \
		dir=$(TB_BUILD)/all_depth$$depth; \
		mkdir -p $$dir/logs; \
		sed "s/amb_chip dut (/amb_chip #(.QUEUE_DEPTH($$depth)) dut (/" $(SRC_DIR)/tb/amb_tb.sv > $$dir/amb_tb.sv; \
		grep -q "QUEUE_DEPTH($$depth)" $$dir/amb_tb.sv || { echo "depth $$depth: the override was not applied"; exit 1; }; \
		echo "depth $$depth: building"; \
		$(TB_VERILATOR) --Mdir $$dir/obj -o amb_tb $(filter-out %/amb_tb.sv,$(TB_FILES)) $$dir/amb_tb.sv $(TB_DUT) \
			> $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
		for run in $(TB_RUNS); do \
			$$dir/obj/amb_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $$dir/logs/$$run.log 2>&1; \
			if [ "$$(grep -v "^- " $$dir/logs/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
			   ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$dir/logs/$$run.log; then \
				echo "depth $$depth: pass  $$run"; \
			else \
				echo "depth $$depth: FAIL  $$run"; grep -m 3 "BENCH FAIL\|%Error" $$dir/logs/$$run.log; status=1; \
			fi; \
		done; \
		echo "depth $$depth: $$(grep '^FIGURE read_return_cycles' $$dir/logs/workload.log)"; \
	done; \
	if [ "$$(grep '^FIGURE read_return_cycles' $(TB_BUILD)/all_depth8/logs/workload.log)" != \
	     "$$(grep '^FIGURE read_return_cycles' $(TB_BUILD)/all_depth24/logs/workload.log)" ]; then \
		echo "read_return_cycles differs between depths 8 and 24"; status=1; \
	fi; \
	exit $$status

.PHONY: gate-extra

# The runs beyond sign-off's twelve at gate level, on a netlist written from
# GATE_ODB, by default the final database. Sign-off's gate-level check takes
# the twelve runs alone. The build is that of the power runs
# (flow/power/power.mk): the patched bench and model around the netlist, the
# kit's combinational models and flow/power/sim_cells.v. The runs go side by
# side, and a run passes as in the bench.
GATE_ODB ?= $(FLOW_DIR)/6_final.odb
GATE_DIR ?= build/power_final

gate-extra: $(SRC_DIR)/.patched
	$(MAKE) $(GATE_DIR)/sim/obj/power_tb POWER_ODB=$(GATE_ODB) POWER_DIR=$(GATE_DIR)
	@mkdir -p $(GATE_DIR)/gate
	@echo "gate-level runs on $(GATE_ODB): $(TB_EXTRA_RUNS)"
	@for run in $(TB_EXTRA_RUNS); do \
		( start=$$(date +%s); \
		  $(GATE_DIR)/sim/obj/power_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(GATE_DIR)/gate/$$run.log 2>&1; \
		  echo $$(( $$(date +%s) - start )) > $(GATE_DIR)/gate/$$run.seconds ) & \
	done; wait
	@status=0; \
	for run in $(TB_EXTRA_RUNS); do \
		log=$(GATE_DIR)/gate/$$run.log; \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
			echo "pass  $$run at gate level  $$(cat $(GATE_DIR)/gate/$$run.seconds) s"; \
		else \
			echo "FAIL  $$run at gate level  $$(cat $(GATE_DIR)/gate/$$run.seconds) s, see $$log"; \
			grep -m 5 "BENCH FAIL\|%Error" $$log; status=1; \
		fi; \
	done; \
	exit $$status
