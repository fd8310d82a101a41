# Hold ECO of amb_chip in one mode, after flow/eco.tcl, on the SPEF of its
# database (flow/extract.tcl): ECO_MODE (shift or func), ECO_CORNERS ("slow
# fast", the default, or "fast"), from ECO_FROM to ECO_TO, database names under
# FLOW_DIR. flow/eco.tcl repairs hold in func with both corners loaded, which
# leaves out the half_clk paths and the shift mode: on its result the scan-data
# pins behind the dram_io pin gate missed hold by 0.11 ns and shift by 0.13 ns
# (runs/final_2.rst).
set eco_mode $::env(ECO_MODE)
set timing_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set eco_name ${eco_mode}[expr {[llength $timing_corners] == 1 ? "_$timing_corners" : ""}]
source flow/setup.tcl
source flow/checks.tcl
source flow/eco_route.tcl
read_db $flow_dir/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints constraints/$eco_mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}
foreach corner $timing_corners {
    read_spef {*}[expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}] $flow_dir/$::env(ECO_FROM).spef
}

# The dram_dq inputs, whose board model cannot be met, stay out of repair.
# With the fast corner alone, only the half_clk paths are repaired, since the
# others had their hold repaired with both corners loaded.
set_false_path -hold -from [get_ports dram_dq*]
if {[llength $timing_corners] == 1} {
    set unrelated {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "half_clk"} {
            lappend unrelated [get_name $clock]
        }
    }
    set_false_path -hold -from [get_clocks $unrelated] -to [get_clocks $unrelated]
    set_false_path -hold -to [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
}
report_corners $flow_dir/reports/eco_${eco_name}_before.txt

set before [eco_snapshot]
remove_fillers
global_route -start_incremental
# The SPEF is at nominal RC, and sign-off times the slow corner at maximum and
# the fast one at minimum RC: a margin of 0.05 ns left a shift input 0.041 ns
# short at the slow corner, so the margin is 0.1 ns
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -max_buffer_percent 5 -verbose
set violations [eco_route_changed $before $eco_name]
check_supplies
write_db $flow_dir/$::env(ECO_TO).odb
if {$violations > 0} {
    error "the ECO left $violations detailed route violations"
}
