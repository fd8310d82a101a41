# Power budget by unit from gate-level activity of the placed netlist

POWER_DIR := build/power
POWER_SIM := $(POWER_DIR)/sim
POWER_ODB ?= build/flow/3_place.odb
POWER_SPEF ?=
POWER_RUNS := idle quarter workload
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit models of the combinational cells, pads and SRAM core. The sequential
# cells come from flow/power/sim_cells.v and are taken out of the kit's file,
# and the SRAM macro model comes with the testbench files.
POWER_MODELS := \
	$(POWER_SIM)/sg13g2_stdcell_kit.v \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

POWER_VERILATOR := verilator --binary --timing --trace -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	+define+FUNCTIONAL --timescale 1ns/1ps -I$(dir $(filter %amb_tb.sv,$(TB_FILES))) --top-module power_tb

.PHONY: power-budget
.PRECIOUS: $(POWER_RUNS:%=$(POWER_DIR)/%.vcd)

# Tabulate the runs and fail when a ratio misses its limit
power-budget: flow/power/budget.py $(POWER_RUNS:%=$(POWER_DIR)/%_units.txt)
	python3 flow/power/budget.py $(POWER_DIR) $(POWER_DIR)/power_budget.txt

$(POWER_SIM)/amb_chip_place.v: flow/power/write_netlist.tcl $(POWER_ODB)
	@mkdir -p $(POWER_SIM)
	POWER_ODB=$(POWER_ODB) POWER_NETLIST=$@ $(OPENROAD) flow/power/write_netlist.tcl > $(POWER_SIM)/netlist.log 2>&1 \
		|| (tail -20 $(POWER_SIM)/netlist.log; exit 1)

$(POWER_SIM)/sg13g2_stdcell_kit.v: flow/power/sim_cells.v
	@mkdir -p $(POWER_SIM)
	awk -v drop="$$(awk '/^module /{print $$2}' flow/power/sim_cells.v)" \
		'BEGIN { split(drop, names, "\n"); for (i in names) skip[names[i]] = 1 } \
		/^module / { name = $$2; sub(/\(.*/, "", name); if (name in skip) dropping = 1 } \
		!dropping { print } \
		/^endmodule/ { dropping = 0 }' \
		$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $@

$(POWER_SIM)/obj/power_tb: flow/power/power_tb.sv flow/power/sim_cells.v $(POWER_SIM)/amb_chip_place.v \
		$(POWER_SIM)/sg13g2_stdcell_kit.v $(TB_FILES)
	$(POWER_VERILATOR) --Mdir $(POWER_SIM)/obj -o power_tb $(TB_FILES) flow/power/power_tb.sv \
		$(POWER_SIM)/amb_chip_place.v flow/power/sim_cells.v $(POWER_MODELS) > $(POWER_SIM)/build.log 2>&1 \
		|| (tail -40 $(POWER_SIM)/build.log; exit 1)

$(POWER_DIR)/%.vcd: flow/power/activity.py $(POWER_SIM)/obj/power_tb
	python3 flow/power/activity.py $(POWER_SIM)/obj/power_tb $* $(POWER_DIR)

$(POWER_DIR)/%_units.txt: flow/power/power.tcl constraints/func.sdc constraints/mission.sdc $(POWER_ODB) $(POWER_DIR)/%.vcd
	POWER_RUN=$* POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) $(OPENROAD) flow/power/power.tcl \
		> $(POWER_DIR)/$*_power.log 2>&1 || (tail -20 $(POWER_DIR)/$*_power.log; exit 1)
	@echo "$*: $$(grep -m1 '^Annotated' $(POWER_DIR)/$*_power.log)"

.PHONY: power-breakdown

# Break the core power down by clock branch and check the sum against the unit budget
power-breakdown: flow/power/branches.py $(POWER_RUNS:%=$(POWER_DIR)/%_branches.txt) $(POWER_RUNS:%=$(POWER_DIR)/%_units.txt)
	python3 flow/power/branches.py $(POWER_DIR) $(POWER_DIR)/power_branches.txt

$(POWER_DIR)/%_branches.txt: flow/power/breakdown.tcl constraints/func.sdc constraints/mission.sdc $(POWER_ODB) $(POWER_SPEF) \
		$(POWER_DIR)/%.vcd
	POWER_RUN=$* POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) $(OPENROAD) flow/power/breakdown.tcl \
		> $(POWER_DIR)/$*_breakdown.log 2>&1 || (tail -20 $(POWER_DIR)/$*_breakdown.log; exit 1)
	@grep -E '^(Clock gates|Delay cells|Sum of groups)' $(POWER_DIR)/$*_breakdown.log | sed 's/^/$*: /'
