# Functional ECO 1 on the final database of the base: error counters that lose no event

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SRC)/.patched

# Copy the frozen sources and apply every patch of eco/ to the copy
$(ECO1_SRC)/.patched: $(ECO1_PATCHES) design.json flow/rtl_files.f $(wildcard rtl/*.sv tb/* model/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/flow
	cp -r rtl tb model constraints design.json $(ECO1_SRC)/
	cp flow/rtl_files.f $(ECO1_SRC)/flow/
	for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	# Name the copy's files from the project root, as sign-off reads them
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO1_SRC)/\1/#' -e 's#"tb"#"$(ECO1_SRC)/tb"#' $(ECO1_SRC)/design.json
	grep -q '"$(ECO1_SRC)/rtl/config_regs.sv"' $(ECO1_SRC)/design.json
	# Give the sign-off configuration an empty list of removed cells until
	# the ECO stage writes the real one
	test -f $(ECO1_DIR)/frozen_except.toml || printf '%s\n' \
	    '# Written by make eco1-sources: the ECO stage has not listed its removed cells yet' \
	    '[frozen]' 'except = []' > $(ECO1_DIR)/frozen_except.toml
	touch $@

eco1-synth: $(ECO1_DIR)/synth/1_synth.v

# Synthesize the patched copy with the base's script and settings. The
# bench patch does not reach the netlist, so only the RTL and its patch
# make it stale.
$(ECO1_DIR)/synth/1_synth.v: flow/synth.tcl flow/rtl_files.f eco/rtl.patch $(wildcard rtl/*.sv) | $(ECO1_SRC)/.patched
	mkdir -p $(ECO1_DIR)/synth/reports
	cd $(ECO1_SRC) && FLOW_DIR=$(abspath $(ECO1_DIR)/synth) $(YOSYS) -c $(abspath flow/synth.tcl) \
	    > $(abspath $(ECO1_DIR)/synth/synth.log) 2>&1 || (tail -20 $(ECO1_DIR)/synth/synth.log; exit 1)
	cat $(ECO1_DIR)/synth/reports/synth_stat.txt

# Compare every register's next state of the two netlists and write the
# patch of config_regs, with its names looked up in the base's database
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco1-patch

eco1-patch: $(ECO1_DIR)/patch.json

$(ECO1_DIR)/patch.json: flow/eco_diff.py $(FLOW_DIR)/1_synth.v $(ECO1_DIR)/synth/1_synth.v $(FLOW_DIR)/6_final.gds
	python3 flow/eco_diff.py --base $(FLOW_DIR)/1_synth.v --new $(ECO1_DIR)/synth/1_synth.v \
	    $(ECO1_LIBERTY:%=--liberty %) --out $(ECO1_DIR) --odb $(FLOW_DIR)/6_final.odb

-include flow/eco1_bench.mk
-include flow/eco1_stage.mk

# Sign-off of the ECO and the project's checks on its final database
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_SIGNOFF := $(ECO1_DIR)/signoff
ECO1_SPEF := $(ECO1_SIGNOFF)/parasitics/typ_1p20V_25C.spef
ECO1_TB_FILES := $(ECO1_SRC)/tb/sram_2p_model.sv $(ECO1_SRC)/model/amb_model_pkg.sv \
	$(ECO1_SRC)/tb/sdram_model.sv $(ECO1_SRC)/tb/amb_tb.sv

.PHONY: eco1-signoff eco1-checks eco1-views signoff-eco1

eco1-signoff: eco1-stage
	signoff run signoff/amb_chip_eco1.toml --out $(ECO1_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# Each check reads the ECO's database, the base's scan chain reports and the
# patched bench, and writes to a folder of its own under build/eco1
eco1-checks:
	# The utilization check reads the floorplan beside the database it
	# judges; the ECO keeps the base's floorplan
	ln -sf $(abspath $(ECO1_BASE))/2_floorplan.odb $(ECO1_FLOW)/2_floorplan.odb
	status=0; \
	INSERTION_DB=$(ECO1_FLOW)/6_final.odb $(PIN) $(OPENROAD) flow/insertion.tcl || status=1; \
	$(MAKE) check-utilization check-pass-latency check-four-state check-read-path CHECKS_DIR=$(ECO1_DIR)/checks \
	    UTILIZATION_DB=$(ECO1_FLOW)/6_final.odb PASS_DB=$(ECO1_FLOW)/6_final.odb \
	    PASS_BENCH_LOG=$(ECO1_DIR)/tb/patched/logs/workload.log FOUR_STATE_NETLIST=$(ECO1_FLOW)/6_final.v \
	    READ_PATH_ODB=$(ECO1_FLOW)/6_final.odb READ_PATH_DIR=$(ECO1_DIR)/checks || status=1; \
	$(MAKE) scan-flush SCAN_FLUSH_ODB=$(ECO1_FLOW)/6_final.odb SCAN_FLUSH_DIR=$(ECO1_DIR)/scan/flush || status=1; \
	$(MAKE) scan-ir SCAN_IR_FLOW=$(FLOW_DIR) SCAN_IR_ODB=$(ECO1_FLOW)/6_final.odb SCAN_IR_DIR=$(ECO1_DIR)/scan_ir \
	    SCAN_IR_SPEF=$(ECO1_SPEF) || status=1; \
	for target in power-budget workload-ir power-breakdown; do \
	    $(MAKE) $$target POWER_ODB=$(ECO1_FLOW)/6_final.odb POWER_DIR=$(ECO1_DIR)/power_final \
	        POWER_SPEF=$(ECO1_SPEF) TB_FILES="$(ECO1_TB_FILES)" || status=1; \
	done; \
	exit $$status

# The hand-off views and pin list of the ECO's database. The final GDS is
# taken as it is (-o), because the base's stage rules would otherwise try to
# rebuild it in the ECO's folder.
eco1-views:
	rm -rf $(ECO1_DIR)/views
	$(MAKE) views FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_DIR)/views -o $(ECO1_FLOW)/6_final.gds

# The base as make signoff builds it, then the ECO on that base, its
# sign-off, the project's checks and the gate-level counters run, which
# reuses the power runs' build of eco1-checks; every step runs, and the
# target fails if any of them failed
signoff-eco1:
	status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) -k eco1-bench eco1-bench-locked eco1-checks eco1-views eco1-gate-counters || status=1; \
	exit $$status
