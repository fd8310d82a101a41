# Physical flow of amb_chip: synthesis, floorplan, power grid and placement

FLOW_DIR := build/flow
FLOW_REPORTS := $(FLOW_DIR)/reports
OPENROAD := openroad -no_init -exit
YOSYS := yosys
RTL_FILES := $(wildcard $(shell cat flow/rtl_files.f)) $(RTL_EXTRA)
SDC_FILES := $(wildcard constraints/*.sdc)
PLACE_MODES := func bist shift

# Scan insertion: flops replaced at the floorplan, chains stitched after global placement
SCAN ?= 1
SCAN_REPLACE := $(if $(filter 1,$(SCAN)),flow/scan_replace.tcl)
SCAN_STITCH := $(if $(filter 1,$(SCAN)),flow/scan_stitch.tcl)

export RTL_EXTRA FLOW_DIR SCAN
export TMPDIR := /tmp

.PHONY: synth floorplan gplace place place-reports check-floorplan signoff-early

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
gplace: $(FLOW_DIR)/3_1_gplace.odb
place: $(FLOW_DIR)/3_place.odb place-reports check-floorplan

$(FLOW_DIR)/1_synth.v: flow/synth.tcl flow/rtl_files.f $(SRC_DIR)/.patched $(RTL_FILES)
	mkdir -p $(FLOW_REPORTS)
	$(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth.log; exit 1)
	cat $(FLOW_REPORTS)/synth_stat.txt

$(FLOW_DIR)/2_1_floorplan.odb: flow/floorplan.tcl flow/setup.tcl flow/checks.tcl $(SCAN_REPLACE) $(SDC_FILES) $(FLOW_DIR)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	cat $(FLOW_REPORTS)/floorplan.txt

$(FLOW_DIR)/2_floorplan.odb: flow/pdn.tcl flow/setup.tcl flow/checks.tcl $(FLOW_DIR)/2_1_floorplan.odb
	$(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/pdn.log; exit 1)

$(FLOW_DIR)/3_1_gplace.odb: flow/gplace.tcl flow/setup.tcl flow/checks.tcl $(SCAN_STITCH) $(SDC_FILES) $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD) flow/gplace.tcl > $(FLOW_DIR)/gplace.log 2>&1 || (tail -20 $(FLOW_DIR)/gplace.log; exit 1)

$(FLOW_DIR)/3_place.odb: flow/place.tcl flow/setup.tcl flow/checks.tcl $(SDC_FILES) $(FLOW_DIR)/3_1_gplace.odb
	$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)

place-reports: $(PLACE_MODES:%=$(FLOW_REPORTS)/place_%_summary.txt)

$(FLOW_REPORTS)/place_%_summary.txt: flow/report_mode.tcl flow/checks.tcl constraints/%.sdc $(FLOW_DIR)/3_place.odb
	MODE=$* $(OPENROAD) flow/report_mode.tcl > $(FLOW_DIR)/report_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/report_$*.log; exit 1)

check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl

signoff-early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/amb_chip.toml --early $(FLOW_DIR)/3_place.odb --out build/signoff_early

# Layout picture of the placed design
.PHONY: image
image: $(FLOW_REPORTS)/place.png

$(FLOW_REPORTS)/place.png: flow/layout_image.py $(FLOW_DIR)/3_place.odb
	echo "read_db $(FLOW_DIR)/3_place.odb" > $(FLOW_DIR)/write_def.tcl
	echo "write_def $(FLOW_DIR)/3_place.def" >> $(FLOW_DIR)/write_def.tcl
	$(OPENROAD) $(FLOW_DIR)/write_def.tcl > $(FLOW_DIR)/write_def.log 2>&1
	LAYOUT_DEF=$(FLOW_DIR)/3_place.def LAYOUT_PNG=$@ klayout -zz -r flow/layout_image.py

# Clock tree, routing and the final GDS. Each stage runs pinned to CPUS when it is
# set (for example CPUS=7-14 THREADS=8).
PIN := $(if $(CPUS),taskset -c $(CPUS))
INSERTION_LIMIT ?= 3.5
FINAL_MODES := func bist shift
FINAL_CORNERS := slow fast
export THREADS INSERTION_LIMIT

.PHONY: cts route eco final insertion final-reports

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco_mend.odb
final: $(FLOW_DIR)/6_final.gds
final-reports: $(foreach mode,$(FINAL_MODES),$(FINAL_CORNERS:%=$(FLOW_REPORTS)/final_$(mode)_%_summary.txt))

$(FLOW_DIR)/4_cts.odb: flow/cts.tcl flow/cts_test.tcl flow/setup.tcl flow/checks.tcl $(SDC_FILES) $(FLOW_DIR)/3_place.odb
	$(PIN) $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	HOLD_MODE=shift HOLD_FROM=4_2_cts_func HOLD_TO=4_3_cts_shift $(PIN) $(OPENROAD) flow/cts_test.tcl \
	    > $(FLOW_DIR)/cts_shift.log 2>&1 || (tail -20 $(FLOW_DIR)/cts_shift.log; exit 1)
	HOLD_MODE=bist HOLD_FROM=4_3_cts_shift HOLD_TO=4_4_cts_bist $(PIN) $(OPENROAD) flow/cts_test.tcl \
	    > $(FLOW_DIR)/cts_bist.log 2>&1 || (tail -20 $(FLOW_DIR)/cts_bist.log; exit 1)
	HOLD_MODE=func HOLD_CORNERS=fast HOLD_FROM=4_4_cts_bist HOLD_TO=4_5_cts_half $(PIN) $(OPENROAD) flow/cts_test.tcl \
	    > $(FLOW_DIR)/cts_func_fast.log 2>&1 || (tail -20 $(FLOW_DIR)/cts_func_fast.log; exit 1)
	HOLD_MODE=bist HOLD_CORNERS=fast HOLD_FROM=4_5_cts_half HOLD_TO=4_cts $(PIN) $(OPENROAD) flow/cts_test.tcl \
	    > $(FLOW_DIR)/cts_bist_fast.log 2>&1 || (tail -20 $(FLOW_DIR)/cts_bist_fast.log; exit 1)

$(FLOW_DIR)/5_route.odb: flow/route.tcl flow/droute.tcl flow/eco_route.tcl flow/macro_diodes.tcl flow/setup.tcl flow/checks.tcl $(SDC_FILES) $(FLOW_DIR)/4_cts.odb
	$(PIN) $(OPENROAD) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)

# Detailed routing from the saved global route, after its timing gate has stopped a run
.PHONY: route-resume
route-resume: flow/route_resume.tcl flow/droute.tcl $(FLOW_DIR)/5_1_grt.odb
	$(PIN) $(OPENROAD) flow/route_resume.tcl > $(FLOW_DIR)/route_resume.log 2>&1 || (tail -20 $(FLOW_DIR)/route_resume.log; exit 1)

# Timing ECOs on the routed database. The routed database is extracted first
# (flow/extract.tcl writes NAME.spef at nominal RC and NAME_max.spef and
# NAME_min.spef for the slow and fast corners); each ECO stage then routes,
# extracts and saves its own result with its SPEF files.
ECO_SCRIPTS := flow/eco_setup.tcl flow/eco_route.tcl flow/macro_diodes.tcl flow/extract.tcl flow/setup.tcl flow/checks.tcl $(SDC_FILES)

# Run one OpenROAD step: $(1) the environment, $(2) the script, $(3) the log name
define eco_step
	$(1) $(PIN) $(OPENROAD) $(2) > $(FLOW_DIR)/$(3).log 2>&1 || (tail -20 $(FLOW_DIR)/$(3).log; exit 1)
endef

# Slew, clock loads, port skew, setup and hold in func
$(FLOW_DIR)/5_eco.odb: flow/eco.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_route.odb
	$(call eco_step,EXTRACT_FROM=5_route,flow/extract.tcl,extract_route)
	$(call eco_step,,flow/eco.tcl,eco)

# Divider resets, far clock loads, half_clk port registers, then slew, macro
# pin edges, setup and hold in func again, in rounds with extraction between
$(FLOW_DIR)/5_eco_fix.odb: flow/eco_fix.tcl flow/clock_trim.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_eco.odb
	$(call eco_step,ECO_FROM=5_eco ECO_TO=5_eco_fix,flow/eco_fix.tcl,eco_fix)

# The core flops that sample the receive domains after the receive capture
# clock, as the pass-through check measures them, then setup again
$(FLOW_DIR)/5_eco_receive.odb: flow/eco_receive.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_eco_fix.odb
	$(call eco_step,ECO_FROM=5_eco_fix ECO_TO=5_eco_receive,flow/eco_receive.tcl,eco_receive)

# Hold last, once no clock or net moves any more: shift one corner at a time,
# bist, the half_clk paths of func with the fast corner alone, then func with
# both corners
$(FLOW_DIR)/5_eco_hold.odb: flow/eco_hold.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_eco_receive.odb
	$(call eco_step,ECO_MODE=shift ECO_CORNERS=slow ECO_FROM=5_eco_receive ECO_TO=5_eco_shift_slow,flow/eco_hold.tcl,eco_shift_slow)
	$(call eco_step,ECO_MODE=shift ECO_CORNERS=fast ECO_FROM=5_eco_shift_slow ECO_TO=5_eco_shift,flow/eco_hold.tcl,eco_shift_fast)
	$(call eco_step,ECO_MODE=bist ECO_FROM=5_eco_shift ECO_TO=5_eco_bist,flow/eco_hold.tcl,eco_bist)
	$(call eco_step,ECO_MODE=func ECO_CORNERS=fast ECO_FROM=5_eco_bist ECO_TO=5_eco_half,flow/eco_hold.tcl,eco_func_fast)
	$(call eco_step,ECO_MODE=func ECO_FROM=5_eco_half ECO_TO=5_eco_hold,flow/eco_hold.tcl,eco_func_hold)

# Read-path hold with the SDRAM's own edge at the slow corner
$(FLOW_DIR)/5_eco_read.odb: flow/eco_read.tcl flow/read_edge.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_eco_hold.odb
	$(call eco_step,ECO_FROM=5_eco_hold ECO_TO=5_eco_read,flow/eco_read.tcl,eco_read)

# The core clock's insertion at the slow corner and the clock edges at the
# typical corner, judged again after the receive, hold and read stages
$(FLOW_DIR)/5_eco_clock.odb: flow/eco_clock.tcl flow/clock_trim.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_eco_read.odb
	$(call eco_step,ECO_CORNERS=slow ECO_FROM=5_eco_read ECO_TO=5_eco_clock_slow,flow/eco_clock.tcl,eco_clock_slow)
	$(call eco_step,ECO_CORNERS=typ ECO_FROM=5_eco_clock_slow ECO_TO=5_eco_clock,flow/eco_clock.tcl,eco_clock_typ)

# Hold of every mode at each corner alone on the finished database, since
# each stage's edits and routes move the paths of the modes before it, and
# setup at the slow corner in func and bist
$(FLOW_DIR)/5_eco_mend.odb: flow/eco_mend.tcl flow/clock_trim.tcl $(ECO_SCRIPTS) $(FLOW_DIR)/5_eco_clock.odb
	$(call eco_step,ECO_MODE=func ECO_CORNERS=slow ECO_FROM=5_eco_clock ECO_TO=5_eco_mend_1,flow/eco_mend.tcl,eco_mend_func_slow)
	$(call eco_step,ECO_MODE=func ECO_CORNERS=fast ECO_FROM=5_eco_mend_1 ECO_TO=5_eco_mend_2,flow/eco_mend.tcl,eco_mend_func_fast)
	$(call eco_step,ECO_MODE=bist ECO_CORNERS=slow ECO_FROM=5_eco_mend_2 ECO_TO=5_eco_mend_3,flow/eco_mend.tcl,eco_mend_bist_slow)
	$(call eco_step,ECO_MODE=bist ECO_CORNERS=fast ECO_FROM=5_eco_mend_3 ECO_TO=5_eco_mend_4,flow/eco_mend.tcl,eco_mend_bist_fast)
	$(call eco_step,ECO_MODE=shift ECO_CORNERS=slow ECO_FROM=5_eco_mend_4 ECO_TO=5_eco_mend_5,flow/eco_mend.tcl,eco_mend_shift_slow)
	$(call eco_step,ECO_MODE=shift ECO_CORNERS=fast ECO_FROM=5_eco_mend_5 ECO_TO=5_eco_mend,flow/eco_mend.tcl,eco_mend_shift_fast)

# The final stage's picture is also the README's
$(FLOW_DIR)/6_final.gds: flow/final.tcl flow/stream.py flow/fill.py flow/layout_image.py flow/setup.tcl $(FLOW_DIR)/5_eco_mend.odb
	$(PIN) $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || (tail -20 $(FLOW_DIR)/final.log; exit 1)
	cp $(FLOW_DIR)/reports/final.png doc/layout_final.png

# Core clock insertion at the slow corner, against INSERTION_LIMIT in ns
insertion: $(FLOW_DIR)/4_cts.odb
	INSERTION_DB=$(if $(wildcard $(FLOW_DIR)/6_final.odb),$(FLOW_DIR)/6_final.odb,$<) \
	    $(PIN) $(OPENROAD) flow/insertion.tcl

# Clock tree cells and sinks by branch of the core clock, after the tree stage
CENSUS_DB ?= $(FLOW_DIR)/4_cts.odb
.PHONY: clock-census
clock-census: flow/clock_census.tcl $(CENSUS_DB)
	CENSUS_DB=$(CENSUS_DB) $(PIN) $(OPENROAD) flow/clock_census.tcl

define final_report
$(FLOW_REPORTS)/final_$(1)_$(2)_summary.txt: flow/report_mode.tcl flow/checks.tcl constraints/$(1).sdc $(FLOW_DIR)/6_final.gds
	MODE=$(1) STAGE=final CORNER=$(2) $(PIN) $(OPENROAD) flow/report_mode.tcl > $(FLOW_DIR)/report_final_$(1)_$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/report_final_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_report,$(mode),$(corner)))))

# Scan flush of every chain on the placed or final netlist
include flow/scan_flush/scan_flush.mk

# Stage checksums of the run in FLOW_DIR, and the first stage at which it parts from another run
.PHONY: checksums checksums-compare
checksums:
	python3 flow/stage_checksums.py write $(FLOW_DIR)

checksums-compare:
	python3 flow/stage_checksums.py compare $(CHECKSUMS) $(FLOW_DIR)/checksums.txt
