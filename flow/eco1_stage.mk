# ECO stage of functional ECO 1 on the base's final database

# Take the base from its stage folder, build/flow unless a run points elsewhere
ECO1_BASE ?= build/flow
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_PATCH := $(ECO1_DIR)/patch.json
ECO1_MODES := func bist shift
ECO1_CORNERS := slow fast typ
ECO1_COMMON := flow/eco1_procs.tcl flow/setup.tcl flow/checks.tcl $(SDC_FILES)
ECO1_ECO_SCRIPTS := $(ECO1_COMMON) flow/eco_setup.tcl flow/eco_route.tcl flow/macro_diodes.tcl flow/extract.tcl

.PHONY: eco1-stage eco1-timing

eco1-stage: $(ECO1_REPORTS)/eco1_stage.txt $(ECO1_FLOW)/reports/eco1_final.png

# Run one OpenROAD step in the ECO's folder, pinned to CPUS as the base's
# stages are, and note its time: $(1) the environment, $(2) the script, $(3)
# the log name
define eco1_step
	mkdir -p $(ECO1_FLOW)/reports $(ECO1_REPORTS)
	start=$$(date +%s); \
	FLOW_DIR=$(ECO1_FLOW) $(1) $(PIN) $(OPENROAD) $(2) > $(ECO1_FLOW)/$(3).log 2>&1 || { tail -20 $(ECO1_FLOW)/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start ))" >> $(ECO1_REPORTS)/eco1_times.txt
endef

# Copy the base's final database and extract it for the timing before the ECO
$(ECO1_FLOW)/eco1_0_base.odb: $(ECO1_BASE)/6_final.odb
	mkdir -p $(ECO1_FLOW)/reports $(ECO1_REPORTS)
	rm -f $(ECO1_REPORTS)/eco1_times.txt
	cp $< $@

$(ECO1_FLOW)/%_max.spef: flow/extract.tcl flow/setup.tcl $(ECO1_FLOW)/%.odb
	$(call eco1_step,EXTRACT_FROM=$*,flow/extract.tcl,extract_$*)

# Apply the patch, place the new cells and route the touched nets, in one
# session, since the incremental global route must open before the edits
$(ECO1_FLOW)/eco1_1_apply.odb $(ECO1_FLOW)/eco1_2_place.odb $(ECO1_FLOW)/eco1_2_repair.odb $(ECO1_FLOW)/eco1_3_route.odb &: \
		flow/eco1_apply.tcl $(ECO1_COMMON) flow/eco_route.tcl flow/macro_diodes.tcl $(ECO1_PATCH) $(ECO1_FLOW)/eco1_0_base.odb
	$(call eco1_step,ECO_FROM=eco1_0_base,flow/eco1_apply.tcl,eco1_apply)

# Setup, slew, capacitance and port skew where the new wires moved them.
# This step and the next extract their own results (eco_close of
# flow/eco_route.tcl) and write the database once more after that.
$(ECO1_FLOW)/eco1_4_fix.odb $(ECO1_FLOW)/eco1_4_fix_max.spef &: flow/eco1_fix.tcl $(ECO1_ECO_SCRIPTS) $(ECO1_FLOW)/eco1_3_route_max.spef
	$(call eco1_step,ECO_FROM=eco1_3_route ECO_TO=eco1_4_fix,flow/eco1_fix.tcl,eco1_fix)

# The base's last hold stage over every mode at each corner alone, as flow/flow.mk runs it
$(ECO1_FLOW)/5_eco_mend.odb $(ECO1_FLOW)/5_eco_mend_max.spef &: flow/eco_mend.tcl $(ECO1_ECO_SCRIPTS) $(ECO1_FLOW)/eco1_4_fix.odb
	$(call eco1_step,ECO_MODE=func ECO_CORNERS=slow ECO_FROM=eco1_4_fix ECO_TO=5_eco_mend_1,flow/eco_mend.tcl,eco_mend_func_slow)
	$(call eco1_step,ECO_MODE=func ECO_CORNERS=fast ECO_FROM=5_eco_mend_1 ECO_TO=5_eco_mend_2,flow/eco_mend.tcl,eco_mend_func_fast)
	$(call eco1_step,ECO_MODE=bist ECO_CORNERS=slow ECO_FROM=5_eco_mend_2 ECO_TO=5_eco_mend_3,flow/eco_mend.tcl,eco_mend_bist_slow)
	$(call eco1_step,ECO_MODE=bist ECO_CORNERS=fast ECO_FROM=5_eco_mend_3 ECO_TO=5_eco_mend_4,flow/eco_mend.tcl,eco_mend_bist_fast)
	$(call eco1_step,ECO_MODE=shift ECO_CORNERS=slow ECO_FROM=5_eco_mend_4 ECO_TO=5_eco_mend_5,flow/eco_mend.tcl,eco_mend_shift_slow)
	$(call eco1_step,ECO_MODE=shift ECO_CORNERS=fast ECO_FROM=5_eco_mend_5 ECO_TO=5_eco_mend,flow/eco_mend.tcl,eco_mend_shift_fast)

# Final database, GDS with seal ring and fill, and the base's picture
$(ECO1_FLOW)/6_final.gds: flow/final.tcl flow/stream.py flow/fill.py flow/layout_image.py flow/setup.tcl $(ECO1_FLOW)/5_eco_mend.odb
	$(call eco1_step,,flow/final.tcl,final)

# The final database against the start: no cell moved, removed cells as listed, antennas
$(ECO1_REPORTS)/eco1_final.txt: flow/eco1_check.tcl $(ECO1_COMMON) $(ECO1_FLOW)/6_final.gds
	$(call eco1_step,,flow/eco1_check.tcl,eco1_check)

# The final layout with the ECO's cells marked
$(ECO1_FLOW)/reports/eco1_final.png: flow/eco1_image.py $(ECO1_FLOW)/6_final.gds
	ECO1_FLOW=$(ECO1_FLOW) ECO1_PNG=$@ $(PIN) klayout -zz -r flow/eco1_image.py

# Timing of every mode at each corner alone, before the ECO (the base), after
# its route and after the last hold stage
ECO1_TIMED := eco1_0_base eco1_3_route 5_eco_mend
define eco1_timing_rule
$(ECO1_REPORTS)/timing_$(1)_$(2)_$(3).txt: flow/eco1_timing.tcl $(ECO1_COMMON) flow/eco_route.tcl flow/macro_diodes.tcl $(ECO1_FLOW)/$(1)_max.spef
	$$(call eco1_step,ECO_FROM=$(1) ECO_MODE=$(2) ECO_CORNERS=$(3),flow/eco1_timing.tcl,timing_$(1)_$(2)_$(3))
endef
$(foreach db,$(ECO1_TIMED),$(foreach mode,$(ECO1_MODES),$(foreach corner,$(ECO1_CORNERS),$(eval $(call eco1_timing_rule,$(db),$(mode),$(corner))))))
ECO1_TIMING := $(foreach db,$(ECO1_TIMED),$(foreach mode,$(ECO1_MODES),$(ECO1_CORNERS:%=$(ECO1_REPORTS)/timing_$(db)_$(mode)_%.txt)))
eco1-timing: $(ECO1_TIMING)

# The stage's figures in one short report
$(ECO1_REPORTS)/eco1_stage.txt: flow/eco1_report.py $(ECO1_REPORTS)/eco1_final.txt $(ECO1_TIMING)
	python3 flow/eco1_report.py $(ECO1_DIR) > $@.tmp && mv $@.tmp $@
	cat $@
