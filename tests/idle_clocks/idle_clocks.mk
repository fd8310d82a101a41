# Idle clock check

IDLE_BUILD := build/idle_clocks
IDLE_SOURCES := tests/idle_clocks/idle_clock_check.sv tests/idle_clocks/idle_clock_bind.sv
IDLE_VERILATOR := $(subst -j 4,-j $(THREADS),$(TB_VERILATOR))

.PHONY: check-idle-clocks check-idle-clocks-mutant

# Build the patched bench with the checker bound into amb_core, then count
# the clocks over the idle run's idle window
check-idle-clocks: $(SRC_DIR)/.patched
	@mkdir -p $(IDLE_BUILD)/design
	@echo "idle clocks: building the bench on the patched sources"
	$(IDLE_VERILATOR) --Mdir $(IDLE_BUILD)/design/obj -o amb_tb $(TB_FILES) -f $(SRC_DIR)/files.f $(TB_KIT_MODELS) \
		$(IDLE_SOURCES) > $(IDLE_BUILD)/design/build.log 2>&1 || (tail -40 $(IDLE_BUILD)/design/build.log; exit 1)
	tests/idle_clocks/idle_clocks.sh $(IDLE_BUILD)/design $(TB_PERIOD_NS)

# Hold u_return_gate's enable at 1 in a copy of dram_io and require the
# check to fail on it
check-idle-clocks-mutant: $(SRC_DIR)/.patched
	@mkdir -p $(IDLE_BUILD)/mutant
	sed 's/\.enable      (return_enable),/.enable      (1'"'"'b1),/' $(SRC_DIR)/rtl/dram_io.sv > $(IDLE_BUILD)/mutant/dram_io.sv
	@diff $(SRC_DIR)/rtl/dram_io.sv $(IDLE_BUILD)/mutant/dram_io.sv | grep -q "1'b1" \
		|| (echo "idle clocks: FAIL the mutant was not applied"; exit 1)
	sed 's|^$(SRC_DIR)/rtl/dram_io.sv$$|$(IDLE_BUILD)/mutant/dram_io.sv|' $(SRC_DIR)/files.f > $(IDLE_BUILD)/mutant/files.f
	@grep -qx "$(IDLE_BUILD)/mutant/dram_io.sv" $(IDLE_BUILD)/mutant/files.f \
		|| (echo "idle clocks: FAIL the files list does not name the mutant"; exit 1)
	@echo "idle clocks: building the bench on the mutant (u_return_gate enable tied to 1)"
	$(IDLE_VERILATOR) --Mdir $(IDLE_BUILD)/mutant/obj -o amb_tb $(TB_FILES) -f $(IDLE_BUILD)/mutant/files.f \
		$(TB_KIT_MODELS) $(IDLE_SOURCES) > $(IDLE_BUILD)/mutant/build.log 2>&1 \
		|| (tail -40 $(IDLE_BUILD)/mutant/build.log; exit 1)
	@if tests/idle_clocks/idle_clocks.sh $(IDLE_BUILD)/mutant $(TB_PERIOD_NS); then \
		echo "idle clocks: FAIL the check passed on the mutant"; exit 1; \
	fi
	@grep -q "^idle clocks: FAIL running at idle:.* return_gated_clk" $(IDLE_BUILD)/mutant/idle_window.log \
		|| (echo "idle clocks: FAIL the mutant run did not fail on return_gated_clk"; exit 1)
	@echo "idle clocks: mutant caught, the check fails on it as required"
