# Functional ECO 1 on the base's final database
source flow/setup.tcl
source flow/checks.tcl
source flow/eco_route.tcl
source flow/eco1_procs.tcl
package require json

set eco_from $::env(ECO_FROM)
set start_time [clock seconds]
set eco1_dir [file dirname $flow_dir]
set patch_path [expr {[info exists ::env(ECO1_PATCH)] ? $::env(ECO1_PATCH) : "$eco1_dir/patch.json"}]
set report_dir $eco1_dir/reports
file mkdir $report_dir $flow_dir/reports
read_db $flow_dir/$eco_from.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch and fail on any key that this stage does not know
set handle [open $patch_path]
set patch [json::json2dict [read $handle]]
close $handle
set known {base_netlist new_netlist changed_registers cells nets rewire redrive clock_gate_enables}
foreach key [dict keys $patch] {
    if {$key ni $known} {
        error "$patch_path: unknown key $key"
    }
}
foreach key [lrange $known 2 end] {
    if {![dict exists $patch $key]} {
        error "$patch_path: no $key"
    }
}
if {[llength [dict get $patch clock_gate_enables]] > 0} {
    error "$patch_path lists [llength [dict get $patch clock_gate_enables]] clock gate enables, which this stage does not apply"
}
puts "Read $patch_path: [llength [dict get $patch cells]] cells, [dict size [dict get $patch nets]] nets,\
    [llength [dict get $patch rewire]] rewired pins, [llength [dict get $patch redrive]] redriven signals"

# Return the instance of a patch name. Names with brackets are tried with
# the brackets escaped too, as read_verilog stores them.
proc eco1_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Return the iterm of a patch pin {instance NAME pin PIN}, or fail
proc eco1_iterm {pin what} {
    set inst [eco1_instance [dict get $pin instance]]
    if {$inst eq "NULL"} {
        error "$what: no instance [dict get $pin instance] in the database"
    }
    set iterm [$inst findITerm [dict get $pin pin]]
    if {$iterm eq "NULL"} {
        error "$what: [dict get $pin instance] has no pin [dict get $pin pin]"
    }
    return $iterm
}

# Note every start cell with its place, and every net's wire
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_wires [$net getName] [list [eco1_wire_key $net]]
    }
}
set handle [open $flow_dir/eco1_start_cells.txt w]
dict for {name place} $start_cells {
    puts $handle [list $name {*}$place]
}
close $handle
set handle [open $flow_dir/eco1_start_wires.txt w]
dict for {name key} $start_wires {
    puts $handle [list $name {*}$key]
}
close $handle
puts "Start: [dict size $start_cells] cells, [dict size $start_wires] signal nets"

# Check that the patch names the registers of this base
set kinds [dict create]
foreach register [dict get $patch changed_registers] {
    if {[eco1_instance [dict get $register base_instance]] eq "NULL"} {
        error "changed register [dict get $register base_instance] ([dict get $register q_net]) is not in the database"
    }
    dict incr kinds [dict get $register kind]
}
puts "Changed registers: [dict size $kinds] kinds, [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"

# Resolve the patch's existing nets before any edit: the first driver pin
# found in the database, else a load pin
set nets [dict get $patch nets]
set resolved [dict create]
dict for {name spec} $nets {
    set kind [dict get $spec kind]
    if {$kind eq "new"} {
        if {[$block findNet $name] ne "NULL"} {
            error "new net $name exists in the database"
        }
        continue
    }
    if {$kind ne "existing"} {
        error "net $name has kind $kind"
    }
    set found NULL
    foreach side {drivers loads} {
        foreach pin [expr {[dict exists $spec $side] ? [dict get $spec $side] : {}}] {
            set inst [eco1_instance [dict get $pin instance]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [dict get $pin pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set found [$iterm getNet]
            break
        }
        if {$found ne "NULL"} break
    }
    if {$found eq "NULL"} {
        error "existing net $name resolves to no database net: none of its drivers or loads is found"
    }
    dict set resolved $name $found
}
puts "Resolved [dict size $resolved] existing nets"

# Check every new cell's name, master and pins before any edit
foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL"} {
        error "new cell $name exists in the database"
    }
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "new cell $name: no master [dict get $cell master]"
    }
    set pins [dict get $cell pins]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins [$mterm getName]]} {
            error "new cell $name: pin [$mterm getName] of [$master getName] has no net"
        }
    }
    dict for {pin net_name} $pins {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "new cell $name: [$master getName] has no pin $pin"
        }
        if {![dict exists $nets $net_name]} {
            error "new cell $name: net $net_name of pin $pin is not in the patch's nets"
        }
    }
}

# Check every rewired and redriven pin before any edit
set new_names [lmap cell [dict get $patch cells] {dict get $cell name}]
foreach rewire [dict get $patch rewire] {
    eco1_iterm $rewire "rewire"
    if {![dict exists $nets [dict get $rewire net]]} {
        error "rewire of [dict get $rewire instance]/[dict get $rewire pin]: net [dict get $rewire net] is not in the patch's nets"
    }
}
foreach redrive [dict get $patch redrive] {
    eco1_iterm [dict get $redrive old_driver] "redrive"
    if {[dict get $redrive new_driver instance] ni $new_names} {
        error "redrive: new driver [dict get $redrive new_driver instance] is not a new cell of the patch"
    }
}

# Open the routes for the edits, as the base's ECO stages do
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layers adjustment} {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15} {
    set_global_routing_layer_adjustment $layers $adjustment
}
set fillers_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers_before
    }
}
remove_fillers
puts "Removed $fillers_before filler cells"
global_route -start_incremental -allow_congestion

# Create the new nets and cells. Nets left empty are destroyed only once the
# incremental global route has ended: a net destroyed inside it stays in the
# router's list of changed nets, and the router then crashed (signal 11 in
# updateDirtyRoutes) on two placements of this patch.
set dead_nets {}
set touched [dict create]
set added {}
dict for {name spec} $nets {
    if {[dict get $spec kind] eq "new"} {
        odb::dbNet_create $block $name
        dict set touched $name 1
    }
}
foreach cell [dict get $patch cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
    dict for {pin net_name} [dict get $cell pins] {
        set net [expr {[dict exists $resolved $net_name] ? [dict get $resolved $net_name] : [$block findNet $net_name]}]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend added $inst
}
puts "Created [llength $added] cells"

# Rewire the base pins. Each old net that loses a load is swept below.
set sweep {}
foreach rewire [dict get $patch rewire] {
    set iterm [eco1_iterm $rewire "rewire"]
    set net_name [dict get $rewire net]
    set net [expr {[dict exists $resolved $net_name] ? [dict get $resolved $net_name] : [$block findNet $net_name]}]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        if {[$old getFirstOutput] ne "NULL"} {
            lappend sweep [[[$old getFirstOutput] getInst] getName]
        }
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Hand each redriven signal to its new driver, with the new driver's other
# loads, and let the old driver go
foreach redrive [dict get $patch redrive] {
    set old_iterm [eco1_iterm [dict get $redrive old_driver] "redrive"]
    set new_iterm [eco1_iterm [dict get $redrive new_driver] "redrive"]
    set net [$old_iterm getNet]
    if {$net eq "NULL"} {
        error "redrive: [[$old_iterm getInst] getName]/[[$old_iterm getMTerm] getName] drives no net"
    }
    $old_iterm disconnect
    lappend sweep [[$old_iterm getInst] getName]
    set patch_net [$new_iterm getNet]
    if {$patch_net eq "NULL" || [dict exists $resolved [$patch_net getName]] || [dict exists $start_wires [$patch_net getName]]} {
        error "redrive: the new driver [[$new_iterm getInst] getName] must drive a new net of the patch"
    }
    foreach iterm [$patch_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    dict unset touched [$patch_net getName]
    lappend dead_nets $patch_net
    dict set touched [$net getName] 1
}

# Check that the logic cone of every changed register's D holds an edited
# net. The version bits of the framer's payload registers change through
# config_read_data, two cells up their cones.
proc eco1_cone_edited {net touched} {
    set seen [dict create]
    set front [list $net]
    while {[llength $front] > 0 && [dict size $seen] < 20000} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[dict exists $touched [$net getName]]} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return 0
}
foreach register [dict get $patch changed_registers] {
    set inst [eco1_instance [dict get $register base_instance]]
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || ![eco1_cone_edited $d_net $touched]} {
        error "changed register [$inst getName]: the patch edits nothing in the logic cone of its D"
    }
}

# Check that every new cell drives a load
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "new cell [$inst getName] drives nothing on [[$iterm getMTerm] getName]"
        }
    }
}

# Sweep the gates that drive nothing any more, then the antenna diodes left
# on removed nets. Registers, latches, clock gates, clock-tree cells, macros,
# pads and dont-touch cells stay even without a load.
proc eco1_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}
proc eco1_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
set removed {}
set removed_names [dict create]
set kept_dead {}
while {[llength $sweep] > 0} {
    set name [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {[dict exists $removed_names $name]} continue
    set inst [$block findInst $name]
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco1_loads [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} continue
    if {![dict exists $start_cells $name]} {
        error "new cell $name drives nothing once the cells behind it are swept"
    }
    if {![eco1_sweepable $inst]} {
        lappend kept_dead $name
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] 1
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    lappend removed [list $name [[$inst getMaster] getName] "drives nothing after the patch"]
    dict set removed_names $name 1
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend sweep [[$driver getInst] getName]
        }
    }
    foreach net $outputs {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            lappend removed [list [$diode getName] [[$diode getMaster] getName] "antenna diode on a removed net"]
            dict set removed_names [$diode getName] 1
            odb::dbInst_destroy $diode
        }
        if {[llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            lappend dead_nets $net
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        lappend dead_nets $net
    }
}
if {[llength $kept_dead] > 0} {
    puts "Left without a load, as registers or tree cells: [join $kept_dead {, }]"
}
puts "Swept [llength $removed] cells"

# List the removed cells, and give them to the sign-off's frozen table
set handle [open $report_dir/removed_cells.txt w]
foreach entry $removed {
    puts $handle [join $entry "  "]
}
close $handle
set handle [open $eco1_dir/frozen_except.toml w]
puts $handle "# Generated by flow/eco1_apply.tcl from $patch_path: base cells that the ECO removes"
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach entry $removed {
    puts $handle "    '[lindex $entry 0]',"
}
puts $handle "\]"
close $handle
write_db $flow_dir/eco1_1_apply.odb
puts "Wrote $flow_dir/eco1_1_apply.odb at [expr {[clock seconds] - $start_time}] s"

# Place each new cell at the centre of the placed pins that it drives,
# from the changed registers back through the cone, so that the cone
# gathers at its registers. The centre of all the pins on a cell's nets
# put a third of the patch into the channel between the north macros,
# which the configuration data and address nets also reach, and detailed
# routing then fell from 9,581 violations to only 4,937 in three passes. A cell that
# still has no placed load takes the centre of its other pins, where a net
# with more than wide_net pins (a reset, a write-data bit) counts only if
# nothing else does.
set wide_net 16
set unplaced $added
foreach pass {loads inputs wide} {
    while {[llength $unplaced] > 0} {
        set waiting {}
        foreach inst $unplaced {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {$pass eq "loads" && ![$iterm isOutputSignal]} continue
                if {$pass eq "inputs" && [llength [$net getITerms]] > $wide_net} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                    if {$pass eq "loads" && ![$other isInputSignal]} continue
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        lassign [$other_inst getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} {
                lappend waiting $inst
                continue
            }
            set master [$inst getMaster]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        if {[llength $waiting] == [llength $unplaced]} break
        set unplaced $waiting
    }
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] new cells connect to no placed pin, for example [[lindex $unplaced 0] getName]"
}

# Then move each new cell to the centre of all the pins on its nets of up
# to wide_net pins, in turns over the patch, so that a chain of new cells
# gathers. Placed at its loads alone, the ripple chain of a counter's
# increment zigzagged between the counter's registers, 30 to 90 um a stage,
# and missed setup by 4 ns after repair.
proc eco1_pin_centre {inst wide_net} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $wide_net} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            lassign [$other_inst getLocation] x y
            set master [$other_inst getMaster]
            set xs [expr {$xs + $x + [$master getWidth] / 2}]
            set ys [expr {$ys + $y + [$master getHeight] / 2}]
            incr count
        }
    }
    return [list $count $xs $ys]
}
set centre_passes 40
for {set pass 1} {$pass <= $centre_passes} {incr pass} {
    set shift 0.0
    foreach inst $added {
        lassign [eco1_pin_centre $inst $wide_net] count xs ys
        if {$count == 0} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] old_x old_y
        set x [expr {round($xs / $count) - [$master getWidth] / 2}]
        set y [expr {round($ys / $count) - [$master getHeight] / 2}]
        set shift [expr {$shift + abs($x - $old_x) + abs($y - $old_y)}]
        $inst setLocation $x $y
    }
    if {$pass == 1 || $pass == $centre_passes} {
        puts [format "Centre pass %d: cells moved %.1f um on average" $pass \
            [expr {[ord::dbu_to_microns [expr {round($shift)}]] / max(1, [llength $added])}]]
    }
}

# Spread the gathered cells by global placement with every start cell
# locked in place, so that legalization finds free sites near each one. At
# a target density of 0.95 there was no room next to the cells that repair
# then upsized, and legalization cost 1.7 ns of the repaired setup; at 0.75
# the second round of repair kept +0.15 ns through legalization.
set locked [eco1_lock_start $start_cells]
foreach inst $added {
    $inst setPlacementStatus PLACED
}
global_placement -skip_initial_place -density 0.75 -pad_left 1 -pad_right 1
eco1_unlock $locked
set initial [dict create]
foreach inst $added {
    dict set initial [$inst getName] [$inst getLocation]
}

# Legalize the new cells into free sites with every start cell locked, then
# give the start cells their own status back. The global placement above
# leaves the router room for the pins of the patch; a padding of one site
# on each new cell in legalization as well moved the repair's resized cells
# up to 96 um and cost 1.7 ns of setup, against 0.7 ns without it.
set locked [eco1_lock_start $start_cells]
detailed_placement
eco1_unlock $locked
global_connect
check_placement -verbose
check_row_orientation

# Check that no start cell moved
set moved [eco1_moved $start_cells]
if {[llength $moved] > 0} {
    error "[llength $moved] start cells moved or changed status: [lrange $moved 0 9]"
}
set shift_total 0.0
set shift_worst 0.0
dict for {name place} $initial {
    lassign [[$block findInst $name] getLocation] x y
    set shift [ord::dbu_to_microns [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]]
    set shift_total [expr {$shift_total + $shift}]
    set shift_worst [expr {max($shift_worst, $shift)}]
}
puts [format "Placed %d new cells, legalized %.1f um from their pins' centre on average, %.1f um at most; no start cell moved" \
    [llength $added] [expr {[llength $added] ? $shift_total / [llength $added] : 0}] $shift_worst]
write_db $flow_dir/eco1_2_place.odb
puts "Wrote $flow_dir/eco1_2_place.odb at [expr {[clock seconds] - $start_time}] s"

# Repair the new logic on placement estimates before it is routed. Routed
# without its synthesis buffers, the patch missed setup by 26 ns at the slow
# corner, and a repair after the route then left more than the router could
# mend in one pass. Only the new cells, the nets that the ECO edits and the
# start cells on those nets are open to repair; the start cells are put back
# to their own master afterwards, so none of them is resized or moved.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}
estimate_parasitics -placement
set changed_d {}
foreach register [dict get $patch changed_registers] {
    lappend changed_d [get_pins [[eco1_instance [dict get $register base_instance]] getName]/D]
}
# Print the worst setup slack at the changed registers and over the design,
# leaving out the dram_dq read inputs, which miss on the board model
proc eco1_estimate_slack {label} {
    set_false_path -setup -from [get_ports dram_dq*]
    # A path end lives only until the next search, so take each figure at once
    set ends [find_timing_paths -path_delay max -to $::changed_d -group_path_count 1 -sort_by_slack]
    set registers_slack [get_property [lindex $ends 0] slack]
    set all [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    set design_slack [get_property [lindex $all 0] slack]
    set failing [llength [find_timing_paths -path_delay max -to $::changed_d -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]]
    puts [format "ECO1 estimate %s: changed registers worst setup %.3f ns (%d failing), design %.3f ns" $label \
        $registers_slack $failing $design_slack]
    report_checks -path_delay max -to $::changed_d -format full -fields {fanout cap slew} -digits 3
    unset_path_exceptions -setup -from [get_ports dram_dq*]
    return $registers_slack
}
eco1_estimate_slack "after placement"

# One round of repair: the start cells off the edited nets and the nets that
# the ECO does not edit are dont_touch, the start cells on them are put back
# to their own master, and the new and resized cells are legalized with the
# start cells locked. Legalization moves the repair's buffers into free
# sites, which can lie away from where repair put them (on run release_12's
# base the first round read +0.10 ns before legalization and -0.34 after),
# so the rounds repeat on the legalized placement until the changed
# registers keep eco1_route_allowance on placement estimates.
#
# The ECO route costs the new paths about half a nanosecond against these
# estimates: on run release_14's base (run eco1_7) the counters read
# +0.017 ns after legalization with 0.3 ns of repair margin, and -0.531 ns
# extracted after the ECO route, which the fix step after the route did not
# win back. Repair therefore aims at eco1_repair_margin. Legalization then
# pushes the patch's own gates out of the way of the repair's buffers and
# upsized cells, up to 41 um for the adder's carry gates, which left 0.42 of
# the 0.78 ns repaired; improve_placement, with the start cells still
# locked, draws them back and left 0.61 ns. A second and third round on
# that placement read 0.42 and 0.19 ns, so a round that keeps the
# allowance ends the loop. (Trials on run release_14's base, with the
# figures that eco1_estimate_slack prints.)
set eco1_repair_margin 0.9
set eco1_route_allowance 0.4
proc eco1_repair_round {round} {
    global block db start_cells start_wires touched added
    set hold [eco1_hold $start_cells $touched]
    set free_start [dict get $hold free]
    puts "ECO1 repair round $round: [dict size $touched] nets and [expr {[llength $free_start] / 2}] start cells open"
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
    eco1_estimate_slack "round $round after repair_design"
    set fixed [eco1_fix_free $free_start]
    puts "ECO1 repair round $round: [dict get $fixed resized] start cells given back their own master"
    set_false_path -setup -from [get_ports dram_dq*]
    set_false_path -setup -to [eco_forwarded_outputs]
    repair_timing -setup -setup_margin $::eco1_repair_margin -repair_tns 100 -max_passes 10 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -verbose
    unset_path_exceptions -setup -from [get_ports dram_dq*]
    unset_path_exceptions -setup -to [eco_forwarded_outputs]
    eco1_release [dict get $fixed held]
    eco1_release [dict get $hold held]
    set ::eco1_chain_nets {}
    puts "ECO1 repair round $round: [eco1_remove_chains $start_cells] buffers removed from chains"
    foreach name $::eco1_chain_nets {
        dict set touched $name 1
    }
    eco1_estimate_slack "round $round after repair_timing"

    # Legalize with the start cells locked, and open every net of a new cell
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
            lappend added $inst
        }
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set locked [eco1_lock_start $start_cells]
    detailed_placement
    improve_placement
    eco1_unlock $locked
    global_connect
    check_placement -verbose
    set moved [eco1_moved $start_cells]
    if {[llength $moved] > 0} {
        error "[llength $moved] start cells moved or were resized in the repair: [lrange $moved 0 9]"
    }
    estimate_parasitics -placement
    return [eco1_estimate_slack "round $round after legalization"]
}
set repair_rounds 4
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set slack [eco1_repair_round $round]
    if {$slack >= $eco1_route_allowance} break
}
write_db $flow_dir/eco1_2_repair.odb
puts "Wrote $flow_dir/eco1_2_repair.odb at [expr {[clock seconds] - $start_time}] s"

# Route the touched nets again: drop their old wires, route them globally
# and in detail, and repair antennas until none is left
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco1.rpt
foreach net [lsort -unique $dead_nets] {
    odb::dbNet_destroy $net
}
detailed_route -output_drc $flow_dir/reports/eco1_route_drc.rpt -droute_end_iter 40 -verbose 1
set antenna_rounds 4
for {set round 1} {1} {incr round} {
    set antenna_nets [check_antennas -report_file $flow_dir/reports/eco1_antenna_$round.rpt]
    puts "Antenna nets after detailed route $round: $antenna_nets"
    if {$antenna_nets == 0} break
    if {$round > $antenna_rounds} {
        write_db $flow_dir/eco1_3_route.odb
        error "$antenna_nets antenna nets left after $antenna_rounds repairs, see $flow_dir/reports/eco1_antenna_$round.rpt"
    }
    # Lock the start cells while the diodes are legalized: an unlocked
    # repair moved the register clock gate in an earlier run
    set locked [eco1_lock_start $start_cells]
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    eco1_unlock $locked
    check_placement -verbose
    detailed_route -output_drc $flow_dir/reports/eco1_route_drc.rpt -droute_end_iter 40 -verbose 1
}
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
    write_db $flow_dir/eco1_3_route.odb
    error "detailed route left $violations violations, see $flow_dir/reports/eco1_route_drc.rpt"
}

# Fill the rows again and connect the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_row_orientation
check_supplies
eco1_restore_status $start_cells
set moved [eco1_moved $start_cells]
if {[llength $moved] > 0} {
    error "[llength $moved] start cells moved during routing: [lrange $moved 0 9]"
}

# Count the cells added and removed and the nets whose wires changed
set masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_cells [$inst getName]]} {
        dict incr masters $master
    }
}
set rerouted [llength [eco1_rerouted $start_wires]]
set handle [open $report_dir/eco1_route.txt w]
puts $handle "cells_added [tcl::mathop::+ 0 {*}[dict values $masters]]"
dict for {master count} [lsort -stride 2 $masters] {
    puts $handle "cells_added_$master $count"
}
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_moved 0"
puts $handle "nets_routed [dict size $touched]"
puts $handle "nets_rerouted $rerouted"
puts $handle "antenna_nets $antenna_nets"
puts $handle "drc_violations $violations"
puts $handle "fillers_removed $fillers_before"
close $handle
puts [exec cat $report_dir/eco1_route.txt]
write_db $flow_dir/eco1_3_route.odb
puts "Wrote $flow_dir/eco1_3_route.odb at [expr {[clock seconds] - $start_time}] s"
