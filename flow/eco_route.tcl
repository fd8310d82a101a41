# Procedures of the ECO stages: note the cells before an edit, then legalize
# the new and resized cells alone and route again only the nets that they touch
# (the same steps as the end of flow/eco.tcl)

# Return a dict of every cell's name and master
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# Legalize the cells that are new or resized since the snapshot, route their
# nets again, repair the antennas that the new wires make, fill the rows and
# return the number of detailed-route violations. global_route
# -start_incremental must have run before the edits.
proc eco_route_changed {before name} {
    global flow_dir
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    puts "ECO $name: [llength $changed] new or resized cells"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO $name: [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco_$name.rpt
    if {[llength $changed] == 0} {
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        return 0
    }
    detailed_route -output_drc $flow_dir/reports/eco_${name}_drc.rpt -droute_end_iter 40 -verbose 1
    for {set round 1} {$round <= 2} {incr round} {
        set antenna_nets [check_antennas -report_file $flow_dir/reports/eco_${name}_antenna_$round.rpt]
        puts "ECO $name: antenna nets after detailed route $round: $antenna_nets"
        if {$antenna_nets == 0} break
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        check_placement -verbose
        detailed_route -output_drc $flow_dir/reports/eco_${name}_drc.rpt -droute_end_iter 40 -verbose 1
    }
    set violations [detailed_route_num_drvs]
    puts "ECO $name: detailed route violations $violations"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_antennas -report_file $flow_dir/reports/eco_${name}_antenna.rpt
    return $violations
}
