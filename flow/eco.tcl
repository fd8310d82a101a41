# Timing ECO of amb_chip on the routed database, timed on its extracted wires.
# Global route estimates the wires of this kit at 0.6 to 0.8 of what extraction
# gives, so routing left setup misses that no earlier stage saw: -0.94 ns from
# u_nb_framer into the rdata_buf macros' B_MEN, and weak cells on long wires
# with edges of up to 3.2 ns (runs/final_2.rst). This stage repairs slew,
# capacitance, setup and hold in func on the SPEF of flow/eco_extract.tcl,
# moves only the new and resized cells, and routes again only their nets.
set timing_corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/5_route.spef
}
report_corners $flow_dir/reports/eco_before.txt

# Note each cell and its master, to find what the repair adds or resizes
set old_insts {}
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Repair slew, capacitance and fanout with a margin for sign-off's maximum RC.
# scan_shift (3,135 scan-enable pins) and the nets from test_mode are constant
# in every mode, and repair leaves a constant net alone, so the test inputs are
# free meanwhile; sign-off had judged a 139.9 ns edge on scan_shift.
unset_case_analysis [get_ports {test_mode scan_en bist_en}]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]

# Return the timer's pins of a list of iterms
proc timer_pins {iterms} {
    return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# Return {x y} in microns at the centre of a list of iterms
proc centre_of {iterms} {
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

# Clock nets, which repair leaves alone: give each group of at most 8 loads a
# buf_16 where a net drives more than 8 (the fanout limit of the kit; the tree
# builder left 32 and 16 on two roots in dram_io), and give the loads more than
# 250 um from their driver a buf_8 among them (one leaf of sched_clk reached
# two flops 440 um away with a 228 ps edge at the typical corner)
set clock_fixes 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $loads] > 8} {
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
        set groups [expr {([llength $sorted] + 7) / 8}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lmap item [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $item 0}]
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [timer_pins $members] -location [centre_of $members] \
                -buffer_name ecoclk_${clock_fixes} -net_name ecoclk_${clock_fixes}
            incr clock_fixes
        }
        continue
    }
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 250 * [$block getDefUnits]} {
            lappend far $iterm
        }
    }
    if {[llength $far] > 0 && [llength $far] < [llength $loads]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [timer_pins $far] -location [centre_of $far] \
            -buffer_name ecoclk_${clock_fixes} -net_name ecoclk_${clock_fixes}
        incr clock_fixes
    }
}
puts "ECO: $clock_fixes clock buffers added"

# Return the latest rising arrival in ns of a clock at a register's clock pin
proc clock_pin_arrival {pin clock} {
    set latest {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {[v^]max (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

# Keep the registers on each clock's port paths within 0.5 ns of their mean
# arrival, as sign-off asks with macros on the die. The transmit registers on
# half_clk hang near its root, 0.70 ns ahead of the pin registers behind the
# dram_io pin gate, and a few receive capture registers were 0.53 ns early.
# Each early register gets delay cells on its clock pin. The dram_rclk
# registers are left as they are: the board model of that clock gives its
# rising and falling sinks 0.76 ns apart.
worst_slack -max
set port_fixes 0
foreach {clock ports side} [list half_clk [all_outputs] out sb_rx_clk [get_ports sb_rx_data*] in nb_rx_clk [get_ports nb_rx_data*] in] {
    set clock_pins {}
    foreach port $ports {
        set found [expr {$side eq "out" ? [get_fanin -to $port -startpoints_only -flat] : [get_fanout -from $port -endpoints_only -flat]}]
        foreach pin $found {
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
            set clock_pin [[$iterm getInst] findITerm CLK]
            if {$clock_pin ne "NULL"} {
                dict set clock_pins [[$iterm getInst] getName] [get_pins [[$iterm getInst] getName]/CLK]
            }
        }
    }
    set arrivals {}
    dict for {name pin} $clock_pins {
        set arrival [clock_pin_arrival $pin $clock]
        if {$arrival ne ""} {
            dict set arrivals $name $arrival
        }
    }
    if {[dict size $arrivals] == 0} {
        error "no port registers found on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early 0
    dict for {name arrival} $arrivals {
        set missing [expr {$mean - 0.35 - $arrival}]
        if {$missing <= 0.05} continue
        incr early
        foreach {cell delay} {sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_4 0.1 sg13g2_buf_4 0.1} {
            if {$missing < $delay * 0.6} continue
            lassign [[[ord::get_db_block] findInst $name] getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ecoport_$port_fixes -net_name ecoport_$port_fixes
            incr port_fixes
            set missing [expr {$missing - $delay}]
        }
    }
    puts [format "ECO: %s port registers %d, mean arrival %.3f ns, %d early" $clock [dict size $arrivals] $mean $early]
}
puts "ECO: $port_fixes delay cells on port register clocks"

# Repair setup. The dram_dq read paths cannot be met on the board model, and
# the outputs timed against the forwarded clocks read too pessimistic with both
# corners loaded; both are judged one corner at a time.
set forwarded_outputs [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
set_false_path -setup -from [get_ports dram_dq*]
set_false_path -setup -to $forwarded_outputs
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10 -verbose

# Repair hold. With both corners loaded, the forwarded clocks and half_clk get
# the slow corner's latency up to their dividers and gate at the fast corner
# too, so those paths are left out here and judged one corner at a time.
set_false_path -hold -from [get_ports dram_dq*]
set_false_path -hold -to $forwarded_outputs
set_false_path -hold -to [get_clocks half_clk]
set_false_path -hold -from [get_clocks half_clk]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 5 -verbose

# Legalize the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $old_insts [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Route again every net that a new, resized or moved cell touches
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1

# Repair the antennas of the new wires, at most twice, then fill the rows again
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas -report_file $flow_dir/reports/eco_antenna_$round.rpt]
    puts "ECO: antenna nets after detailed route $round: $antenna_nets"
    if {$antenna_nets == 0} break
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
}
set violations [detailed_route_num_drvs]
puts "ECO: detailed route violations $violations"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/eco_antenna.rpt
check_supplies
write_db $flow_dir/5_eco.odb
if {$violations > 0} {
    error "the ECO left $violations detailed route violations, see $flow_dir/reports/eco_drc.rpt"
}
