# Stage checks shared by the OpenROAD stages

# Read one mode's constraints and fail on any timer warning, such as a
# get_* query that matches nothing
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]
    if {[llength $warnings] > 0} {
        error "$sdc gave [llength $warnings] timer warnings: [join $warnings {; }]"
    }
    puts "Read $sdc without warnings"
}

# Fail on unconstrained endpoints, unclocked registers, registers with
# several clocks, ports without delays and combinational loops
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set handle [open $report w]
    puts -nonewline $handle $log
    close $handle
    set problems [regexp -all -inline {Warning: There (?:is|are) [^\n]*} $log]
    if {[llength $problems] > 0} {
        error "check_setup found: [join $problems {; }] (list in $report)"
    }
    puts "check_setup is clean"
}

# Fail on any macro that is not fixed, lies outside the core, sits off the
# manufacturing grid or overlaps another macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round(0.005 * [$block getDefUnits])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set illegal {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend illegal "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend illegal "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {[$other getName] <= $name} continue
            set other_box [$other getBBox]
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
                [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                lappend illegal "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $illegal] > 0} {
        error "illegal macro placement: [join $illegal {; }]"
    }
    puts "[llength $macros] macros are placed legally"
}

# Fail on any supply pin left without a net
proc check_supplies {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $floating] > 0} {
        error "[llength $floating] supply pins have no net: [join [lrange $floating 0 9] {, }]"
    }
    puts "Every supply pin has a net"
}

# Write the worst setup and hold slack and the setup TNS of each loaded corner
proc report_corners {report} {
    set handle [open $report w]
    foreach name [sta::scenes] {
        set line $name
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -scenes $name -path_delay $side -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
            append line [format " %s_wns_ns %.3f" $check $slack]
        }
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $name] max]]
        append line [format " setup_tns_ns %.3f" $tns]
        puts $handle $line
    }
    close $handle
    puts [exec cat $report]
}

# Return {x y} in microns at the centre of a list of iterms
proc pin_centre {iterms} {
    set xs 0
    set ys 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength $iterms]
    return [list [ord::dbu_to_microns [expr {round($xs / $count)}]] [ord::dbu_to_microns [expr {round($ys / $count)}]]]
}

# Return the names of the clocks generated on clock gate outputs (half_clk)
proc gate_clocks {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] ne ""} continue
            if {[string match "sg13g2_*lgcp_*" [get_property [get_cells -of_objects $source] ref_name]]} {
                lappend names [get_name $clock]
            }
        }
    }
    return $names
}

# Fail where a standard cell's orientation does not suit its row: a cell in a
# row of the other orientation puts its supply rails across the row's VDD and
# VSS. detailed_placement and check_placement leave a FIRM cell as it is, and
# run release_7 reached sign-off with eight root gates flipped (a VDD-VSS
# short on Metal1 and 136 supply pins cut off). Seen to fail on the tree
# database of that run (flow/cts.tcl before the orientation fix): 8 cells.
proc check_row_orientation {} {
    set block [ord::get_db_block]
    set orients [dict create]
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set suits {R0 {R0 MY} MX {MX R180}}
    set bad {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
        set y [lindex [$inst getLocation] 1]
        if {![dict exists $orients $y]} {
            lappend bad "[$inst getName] (no row at its y)"
        } elseif {[$inst getOrient] ni [dict get $suits [dict get $orients $y]]} {
            lappend bad "[$inst getName] ([$inst getOrient] in a [dict get $orients $y] row)"
        }
    }
    if {[llength $bad] > 0} {
        error "[llength $bad] cells do not suit their rows' orientation: [lrange $bad 0 9]"
    }
    puts "Row orientation: every placed standard cell suits its row"
}
