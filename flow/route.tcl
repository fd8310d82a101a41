# Global and detailed routing of amb_chip
set timing_corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Route signals on Metal2 to Metal5 globally; detailed routing may use Metal1 for pin access.
# Metal2 is kept lightly loaded because every cell pin is reached through it and
# crowding it slows detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep pads, clock gates and weak buffers out of repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}

# Return the overflow that global_route printed in its log
proc overflow_of {log} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        return unknown
    }
    return $overflow
}

# Return the worst setup slack at the slow corner, leaving out the dram_dq read
# paths, whose board model cannot be met (runs/place_repair.rst), the output
# ports and the paths to or from half_clk. With both corners loaded the
# forwarded clocks and half_clk mix the corners' latencies (1.6 ns too
# pessimistic on the ports, and -1.71 against -0.75 ns into half_clk at global
# route), so those are judged in the report step with one corner loaded.
proc judged_setup {} {
    foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_property $path endpoint]
        if {[string match "dram_dq*" $start] || [llength [get_ports -quiet [get_full_name $end]]] > 0} continue
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $path $side]
            if {$clock ne ""} {
                lappend clocks [get_name $clock]
            }
        }
        if {"half_clk" in $clocks} continue
        return [get_property $path slack]
    }
    return 0.0
}

# Put a diode beside each macro input and each gate that a macro output drives
# (flow/macro_diodes.tcl), and legalize them among the placed cells
source flow/macro_diodes.tcl
macro_diodes macro_diode
detailed_placement
global_connect
check_placement -verbose

# Route globally. The router stops with an error on any overflow that it cannot resolve.
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/reports/congestion.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]
puts "Global route overflow: $overflow"

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_corners $flow_dir/reports/grt_summary.txt

# Repair slew, capacitance, setup and hold on global-route parasitics, then route
# the changed nets again. Long routed nets on weak drivers missed setup by 4.9 ns
# once extracted when detailed routing started from the placement repair.
global_route -start_incremental
repair_design -verbose

# Leave the dram_dq read paths and the outputs timed against the forwarded
# clocks out of setup repair. The first cannot be met on the board model, and
# the second read up to 1.8 ns too pessimistic with both corners loaded; both
# took every pass of the repair.
set forwarded_outputs [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
set_false_path -setup -from [get_ports dram_dq*]
set_false_path -setup -to $forwarded_outputs
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose

# Buffer the weak drivers that repair leaves on failing setup paths. A
# sg13g2_a21oi_1 drove 0.16 pF of wire to a cmd_queue flop with a 2.1 ns edge
# and missed by 0.92 ns here, which only the last ECO would have mended.
source flow/eco_route.tcl
puts "Weak drivers on failing setup paths buffered: [eco_mend_setup 0.8 grtmend]"
unset_path_exceptions -setup -from [get_ports dram_dq*]
unset_path_exceptions -setup -to $forwarded_outputs

# Leave the same ports out of hold repair, as after the clock tree: with both
# corners loaded the fast-corner hold of the outputs is wrong, and the dram_dq
# inputs, whose setup fails, leave hold repair no room but cost minutes a pass.
set_false_path -hold -to $forwarded_outputs
set_false_path -hold -from [get_ports dram_dq*]
# The same holds for half_clk, whose paths had their hold repaired with the
# fast corner alone after the clock tree (flow/cts_test.tcl)
set_false_path -hold -to [get_clocks half_clk]
set_false_path -hold -from [get_clocks half_clk]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -max_buffer_percent 10 -verbose
unset_path_exceptions -hold -to $forwarded_outputs
unset_path_exceptions -hold -from [get_ports dram_dq*]
unset_path_exceptions -hold -to [get_clocks half_clk]
unset_path_exceptions -hold -from [get_clocks half_clk]
# The repair's buffers put some macro pins on new nets (90 in a trial): give
# those their diodes too
macro_diodes macro_diode_repair
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]
puts "Global route overflow after repair: $overflow"

# Report timing after repair. Detailed routing takes most of the run, so it
# starts only without overflow and with setup near met. Global route reads
# setup about 0.6 ns worse than extraction does on this kit, and the ECOs
# repair setup on the extracted database, so the gate stands at -0.6 ns.
estimate_parasitics -global_routing
report_corners $flow_dir/reports/grt_repair_summary.txt
set setup_limit [expr {[info exists ::env(GRT_SETUP_LIMIT)] ? $::env(GRT_SETUP_LIMIT) : -0.6}]
set setup [judged_setup]
puts [format "Worst setup at global route, dram_dq aside: %.3f ns" $setup]
write_db $flow_dir/5_1_grt.odb
if {$overflow ne "0"} {
    error "global route left overflow $overflow after repair"
}
if {$setup < $setup_limit} {
    error [format "setup at global route %.3f ns is below %.2f ns, detailed routing not started" $setup $setup_limit]
}

source flow/droute.tcl
