# Timing of an ECO database in one mode at one corner
set eco_mode $::env(ECO_MODE)
set corner $::env(ECO_CORNERS)
set eco_from $::env(ECO_FROM)
if {$corner ni {slow fast typ}} {
    error "eco1_timing.tcl takes one corner of slow, fast and typ, not '$corner'"
}

# Read the typical views here, since flow/setup.tcl knows the slow and fast ones only
set timing_corners [expr {$corner eq "typ" ? {} : $corner}]
source flow/setup.tcl
source flow/checks.tcl
source flow/eco_route.tcl
if {$corner eq "typ"} {
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib
}
set report_dir [file dirname $flow_dir]/reports
file mkdir $report_dir

# Time the built tree on the extracted wires: maximum RC at the slow corner,
# minimum RC at the fast corner and nominal RC at the typical corner
read_db $flow_dir/$eco_from.odb
set ::clock_tree_built 1
read_constraints constraints/$eco_mode.sdc
set_propagated_clock [all_clocks]
set spef $flow_dir/$eco_from[dict get {slow _max fast _min typ ""} $corner].spef
read_spef $spef
puts "Read $spef at the $corner corner"

# Return a path end's line of the report
proc eco1_end_line {path_end} {
    return [format "%9.4f  %-48s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Count the pins over the slew, capacitance and fanout limits. The counts
# need report_check_types first: without it the fanout count stopped
# OpenROAD on a segmentation fault.
set figures [dict create]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [utl::teeStringEnd]
dict set figures max_slew_violations [sta::max_slew_violation_count]
dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
dict set figures max_fanout_violations [sta::max_fanout_violation_count]

# Sum up setup and hold over every endpoint. The dram_dq read inputs fail
# setup under the board model at the slow and typical corners, so the worst
# setup is also given without them.
set lines {}
foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    dict set figures ${check}_wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
    dict set figures ${check}_failing [llength $failing]
    set tns 0.0
    foreach path_end $failing {
        set tns [expr {$tns + [get_property $path_end slack]}]
    }
    dict set figures ${check}_tns [format %.4f $tns]
    set others {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        if {![string match "dram_dq*" [get_full_name [get_property $path_end startpoint]]]} {
            lappend others $path_end
        }
    }
    dict set figures ${check}_wns_without_dram_dq [expr {[llength $others] ? [get_property [lindex $others 0] slack] : "none"}]
    lappend lines "Worst $check endpoints, dram_dq inputs aside"
    foreach path_end [lrange $others 0 9] {
        lappend lines [eco1_end_line $path_end]
    }
    lappend lines ""
}

# Measure port skew at the slow corner as the ECO stages do
if {$corner eq "slow"} {
    set clocks [dict get {func {half_clk dram_rclk nb_rx_clk sb_rx_clk} bist {} shift {}} $eco_mode]
    foreach clock $clocks {
        set skew [eco_port_skew $clock]
        set mean [dict get $skew mean]
        set worst 0.0
        foreach arrival [dict values [dict get $skew registers]] {
            set worst [expr {max($worst, abs($arrival - $mean))}]
        }
        dict set figures port_skew_$clock [format %.3f $worst]
    }
}

set report $report_dir/timing_${eco_from}_${eco_mode}_$corner.txt
set handle [open $report w]
dict for {name value} $figures {
    puts $handle "$name $value"
}
puts $handle ""
puts $handle [join $lines \n]
puts $handle $violators
close $handle
puts [exec cat $report]
