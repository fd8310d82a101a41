# Final database of the functional ECO against its start
source flow/setup.tcl
source flow/checks.tcl
source flow/eco1_procs.tcl
set report_dir [file dirname $flow_dir]/reports
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

set start_cells [eco1_read_start $flow_dir/eco1_start_cells.txt]
set start_wires [eco1_read_start $flow_dir/eco1_start_wires.txt]

# Check the placement and supplies of the final database
check_placement -verbose
check_row_orientation
check_supplies

# Fail on any start cell that moved or was resized
set moved [eco1_moved $start_cells]
if {[llength $moved] > 0} {
    error "[llength $moved] start cells moved or were resized: [lrange $moved 0 9]"
}

# Fail on a removed cell that the apply step did not list
set listed [dict create]
set handle [open $report_dir/removed_cells.txt]
while {[gets $handle line] >= 0} {
    dict set listed [lindex [split $line] 0] 1
}
close $handle
set removed 0
dict for {name place} $start_cells {
    if {[$block findInst $name] ne "NULL"} continue
    if {![dict exists $listed $name]} {
        error "start cell $name ([lindex $place 0]) is gone but not in $report_dir/removed_cells.txt"
    }
    incr removed
}
if {$removed != [dict size $listed]} {
    error "$report_dir/removed_cells.txt lists [dict size $listed] cells, [expr {[dict size $listed] - $removed}] of them still in the database"
}

# Count the added cells by kind and master: the patch's cells, the antenna
# diodes, the hold cells of the fix step and of the last hold stage, and
# the other repair cells
set added [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [dict exists $start_cells [$inst getName]]} continue
    set name [$inst getName]
    if {[regexp {/eco1_\d+$} $name]} {
        set kind patch
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind diode
    } elseif {[string match "ecolast_*" $name]} {
        set kind hold_mend
    } elseif {[regexp {^(hold|ecomend_)} [lindex [split $name /] end]]} {
        set kind hold_fix
    } else {
        set kind repair
    }
    dict incr added "$kind [$master getName]"
}

# Check antennas on the final wires
set antenna_nets [check_antennas -report_file $flow_dir/reports/eco1_final_antenna.rpt]
puts "Antenna nets: $antenna_nets"

set handle [open $report_dir/eco1_final.txt w]
puts $handle "cells_added [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach kind {patch diode hold_fix hold_mend repair} {
    set total 0
    dict for {key count} $added {
        if {[lindex $key 0] eq $kind} {
            incr total $count
        }
    }
    puts $handle "cells_added_$kind $total"
}
foreach key [lsort [dict keys $added]] {
    puts $handle "cells_added_[join $key _] [dict get $added $key]"
}
puts $handle "cells_removed $removed"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_rerouted [llength [eco1_rerouted $start_wires]]"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts [exec cat $report_dir/eco1_final.txt]
if {$antenna_nets > 0} {
    error "$antenna_nets antenna nets on the final database, see $flow_dir/reports/eco1_final_antenna.rpt"
}
