# Timing of one mode and one corner at a stage: ideal clocks at placement,
# propagated clocks from the clock tree on
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set timing_corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/setup.tcl
source flow/checks.tcl
set databases {place 3_place cts 4_cts route 5_route final 6_final}
read_db $flow_dir/[dict get $databases $stage].odb
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints constraints/$mode.sdc
source $platform/setRC.tcl
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
# The timer takes extracted parasitics only from a SPEF; without one it timed
# every wire as zero
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef $flow_dir/reports/${stage}_${mode}_$timing_corners.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Name reports by stage, with the corner after the mode once clocks are propagated
set name ${stage}_$mode
if {$stage ne "place"} {
    append name _$timing_corners
}
set report $flow_dir/reports/$name.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary $flow_dir/reports/${name}_summary.txt
report_wns -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
puts "$mode: [exec cat $summary]"

# Name a pin's unit, the instance below u_core, or the pad ring
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^u_core/(u_[^/]+)/} $name -> unit]} {
        return $unit
    }
    if {[string match "u_core/*" $name]} {
        return amb_core
    }
    return ports
}

# List the ten worst setup endpoints, one path each, with their units
proc list_worst {handle title ends} {
    puts $handle $title
    puts $handle [format "%8s  %-14s %-14s %-44s %s" slack start_unit end_unit startpoint endpoint]
    foreach path_end [lrange $ends 0 9] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        puts $handle [format "%8.3f  %-14s %-14s %-44s %s" [get_property $path_end slack] \
            [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
    }
    puts $handle ""
}
set handle [open $flow_dir/reports/${name}_worst.txt w]
list_worst $handle "All paths" \
    [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
list_worst $handle "Register to register" \
    [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $handle
puts [exec cat $flow_dir/reports/${name}_worst.txt]

# Check the constraints of this mode. In shift the macro clocks are stopped by
# case analysis, so the DOUT registers behind them have no timed data and are listed only.
if {$mode eq "shift"} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set handle [open $flow_dir/reports/${name}_check_setup.txt w]
    puts -nonewline $handle $log
    close $handle
} else {
    check_constraints $flow_dir/reports/${name}_check_setup.txt
}
