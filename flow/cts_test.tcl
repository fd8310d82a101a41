# Hold repair of amb_chip in one mode (HOLD_MODE = func, shift or bist), each in
# a session of its own after the functional repair of flow/cts.tcl. It reads
# HOLD_FROM and writes HOLD_TO, both database names under FLOW_DIR.
# HOLD_CORNERS is "slow fast" (the default) or "fast". With both corners
# loaded, a clock generated on a clock gate (half_clk) gets the slow corner's
# latency up to its gate at the fast corner too, so its paths are left out;
# with the fast corner alone only its paths are repaired, since the other paths
# were repaired with both corners.
set hold_mode $::env(HOLD_MODE)
set timing_corners [expr {[info exists ::env(HOLD_CORNERS)] ? $::env(HOLD_CORNERS) : {slow fast}}]
set name_suffix [expr {[llength $timing_corners] == 1 ? "_$timing_corners" : ""}]
source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/$::env(HOLD_FROM).odb
set ::clock_tree_built 1
read_constraints constraints/$hold_mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}

# In shift every domain runs on ref_clk, so paths that cross between domains
# in func mode get hold checks across the skew of their trees. In bist the
# macros' port A runs on core_clk, so the BIST data into it gets hold checks
# that func mode, where port A runs on dram_rclk, does not have.
# One round left -0.15 ns in shift once its buffers were legalized, so the
# repair runs twice with placement between.
set gated_names [gate_clocks]
if {[llength $gated_names] > 0} {
    if {[llength $timing_corners] > 1} {
        set_false_path -hold -to [get_clocks $gated_names]
        set_false_path -hold -from [get_clocks $gated_names]
    } else {
        set other_names {}
        foreach clock [all_clocks] {
            if {[get_name $clock] ni $gated_names} {
                lappend other_names [get_name $clock]
            }
        }
        set_false_path -hold -from [get_clocks $other_names] -to [get_clocks $other_names]
    }
} elseif {[llength $timing_corners] == 1} {
    error "mode $hold_mode has no clock generated on a clock gate to repair with one corner"
}
estimate_parasitics -placement
report_corners $flow_dir/reports/cts_${hold_mode}${name_suffix}_before.txt
for {set round 0} {$round < 2} {incr round} {
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 10 -verbose
    detailed_placement
    estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose
global_connect

# Report timing after repair, each corner
estimate_parasitics -placement
report_corners $flow_dir/reports/cts_${hold_mode}${name_suffix}_summary.txt
check_supplies
write_db $flow_dir/$::env(HOLD_TO).odb
