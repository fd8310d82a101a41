# Clock tree cells and sinks by branch of the core clock
source flow/setup.tcl
set database [expr {[info exists ::env(CENSUS_DB)] ? $::env(CENSUS_DB) : "$flow_dir/4_cts.odb"}]
set report [expr {[info exists ::env(CENSUS_REPORT)] ? $::env(CENSUS_REPORT) : "$flow_dir/reports/clock_census.txt"}]
read_db $database
set block [ord::get_db_block]

# Sort an instance into a tree cell, a clock gate or a sink
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*lgcp_*" $master]} {
        return gate
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return cell
    }
    return sink
}

# Count {cells gates sinks} below a net, through tree cells and gates
proc count_below {net} {
    set counts {0 0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [cell_kind $inst] {
            cell {
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                set below [expr {$output eq "NULL" ? {0 0 0} : [count_below $output]}]
                set counts [lmap a $counts b $below c {1 0 0} {expr {$a + $b + $c}}]
            }
            gate {
                set below [count_below [[$inst findITerm GCLK] getNet]]
                set counts [lmap a $counts b $below c {0 1 0} {expr {$a + $b + $c}}]
            }
            default {
                set counts [lmap a $counts c {0 0 1} {expr {$a + $c}}]
            }
        }
    }
    return $counts
}

# Walk the ungated trunk from the ref_clk pad: count its cells by what lies
# below each (root gates, other sinks or both), and list the root gates
set trunk [dict create gates 0 sinks 0 both 0]
set full_rate_sinks 0
set root_gates {}
proc walk_trunk {net} {
    global trunk full_rate_sinks root_gates
    set reach {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [cell_kind $inst] {
            cell {
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                set below [expr {$output eq "NULL" ? "sinks" : [walk_trunk $output]}]
                dict incr trunk [expr {[llength $below] > 1 ? "both" : [lindex $below 0]}]
                lappend reach {*}$below
            }
            gate {
                lappend root_gates $inst
                lappend reach gates
            }
            default {
                incr full_rate_sinks
                lappend reach sinks
            }
        }
    }
    return [lsort -unique $reach]
}
walk_trunk [[[$block findInst u_pad_ref_clk] findITerm p2c] getNet]

# Write the table
set handle [open $report w]
puts $handle "Clock census of $database"
puts $handle [format "%-48s %6s %6s %6s" branch cells gates sinks]
puts $handle [format "%-48s %6d %6s %6d" "core_clk trunk, cells to root gates only" [dict get $trunk gates] "" 0]
puts $handle [format "%-48s %6d %6s %6d" "core_clk trunk, cells to other sinks only" [dict get $trunk sinks] "" $full_rate_sinks]
puts $handle [format "%-48s %6d %6s %6s" "core_clk trunk, cells to both" [dict get $trunk both] "" ""]
set total_cells [expr {[dict get $trunk gates] + [dict get $trunk sinks] + [dict get $trunk both]}]
set rows {}
foreach gate [lsort -unique $root_gates] {
    lassign [count_below [[$gate findITerm GCLK] getNet]] cells gates sinks
    lappend rows [list [string map {/u_cell ""} [$gate getName]] $cells $gates $sinks]
    incr total_cells $cells
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts $handle [format "%-48s %6d %6d %6d" {*}$row]
}
puts $handle [format "%-48s %6d" "core_clk tree cells in all" $total_cells]
close $handle
puts [exec cat $report]
