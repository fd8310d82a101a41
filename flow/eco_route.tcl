# Procedures of the ECO stages

# Return a dict of every cell's name and master
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# Return the timer's pins of a list of iterms
proc eco_timer_pins {iterms} {
    return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# Return the latest rising arrival in ns of a clock at a register's clock pin
proc eco_clock_arrival {pin clock} {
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

# Return the clocks whose rising edge reaches a pin, as the timer propagates them
proc eco_pin_clocks {pin} {
    set clocks {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {[v^]max (\S+) [v^] \(clock prop\)} [$path tag] -> name]} {
                dict set clocks $name 1
            }
        }
        $paths finish
    }
    return [dict keys $clocks]
}

# Return 1 where every load of a clock net carries a receive clock alone and
# its worst edge at the slow corner is under limit ns. The far-load buffers of
# the functional ECOs serve the edge at distant loads; on the receive trees of
# run release_6 the edges stood at 0.06 to 0.11 ns, and three such buffers in
# series took the northbound capture flops from 2.31 to 2.75 ns, 0.93 ns after
# the mean of the port registers against sign-off's 0.5 ns.
proc eco_receive_loads {iterms limit} {
    worst_slack -max
    foreach pin [eco_timer_pins $iterms] {
        set clocks [eco_pin_clocks $pin]
        if {[llength $clocks] == 0} {
            return 0
        }
        foreach clock $clocks {
            if {$clock ni {nb_rx_clk sb_rx_clk}} {
                return 0
            }
        }
        if {[get_property $pin slew_max] >= $limit} {
            return 0
        }
    }
    return 1
}

# Delay the clock pins of the port registers of a clock that arrive more than
# lead ns ahead of the mean, where the shortfall exceeds floor. A register
# gets each delay cell of the chain while the remaining shortfall is above
# factor times that cell's delay. Return the number of delay cells.
proc eco_delay_port_registers {clock ports side lead floor chain factor prefix} {
    worst_slack -max
    set clock_pins {}
    foreach port $ports {
        if {$side eq "out"} {
            set found [get_fanin -to $port -startpoints_only -flat]
        } else {
            set found [get_fanout -from $port -endpoints_only -flat]
        }
        foreach pin $found {
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set clock_pins [$inst getName] [get_pins [$inst getName]/CLK]
            }
        }
    }
    set arrivals {}
    dict for {name pin} $clock_pins {
        set arrival [eco_clock_arrival $pin $clock]
        if {$arrival ne ""} {
            dict set arrivals $name $arrival
        }
    }
    if {[dict size $arrivals] == 0} {
        error "no port registers found on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early 0
    set cells 0
    dict for {name arrival} $arrivals {
        set missing [expr {$mean - $lead - $arrival}]
        if {$missing <= $floor} continue
        incr early
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        foreach {cell delay} $chain {
            if {$missing < $delay * $factor} continue
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_$cells -net_name ${prefix}_$cells
            incr cells
            set missing [expr {$missing - $delay}]
        }
    }
    puts [format "ECO: %s port registers %d, mean arrival %.3f ns, %d early, %d delay cells" \
        $clock [dict size $arrivals] $mean $early $cells]
    return $cells
}

# Repair slew, capacitance and fanout in func with a margin. scan_shift
# (3,135 scan-enable pins) and the nets from test_mode are constant in every
# mode, and repair leaves a constant net alone, so the test inputs are freed
# meanwhile. Sign-off had judged a 139.9 ns edge on scan_shift.
proc eco_repair_design {margin} {
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    repair_design -slew_margin $margin -cap_margin $margin -verbose
    set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
}

# Buffer every signal net with an edge over limit ns, as the timer sees it on
# the extracted wires, by a buf_8 beside its driver. repair_design times the
# nets that it edits on wire-load models (EST-0027) and left weak gates on long
# routed nets, such as a nand4_1 into 0.21 pF with a 3.7 ns edge at maximum RC.
# Return the number of buffers.
proc eco_buffer_slow_edges {limit prefix} {
    worst_slack -max
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            lappend loads $iterm
            set slew [get_property [eco_timer_pins [list $iterm]] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst <= $limit || [llength $loads] == 0} continue
        if {[llength $loads] > 8} {
            puts [format "ECO: %s edge %.2f ns on %d loads, left to repair_design" [$net getName] $worst [llength $loads]]
            continue
        }
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [eco_timer_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_$count
        puts [format "ECO: %s edge %.2f ns, buffered" [$net getName] $worst]
        incr count
    }
    return $count
}

# Give the SRAM input pins whose edge is over limit ns a buf_8 among them, one
# for each net. Their own limit is 0.595 ns at the slow corner, below the
# 2.0 ns at which eco_buffer_slow_edges starts, and a read-return macro's
# A_MEN and A_WEN saw 0.620 ns in run release_2. Return the number of buffers.
proc eco_buffer_macro_pins {limit prefix} {
    worst_slack -max
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            set slew [get_property [eco_timer_pins [list $iterm]] slew_max]
            if {[string is double -strict $slew] && $slew > $limit} {
                dict lappend nets [$net getName] $iterm
            }
        }
    }
    set count 0
    dict for {name iterms} $nets {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [eco_timer_pins $iterms] \
            -location [pin_centre $iterms] -buffer_name ${prefix}_$count -net_name ${prefix}_$count
        puts "ECO: [llength $iterms] macro pins on $name buffered"
        incr count
    }
    return $count
}

# Return the outputs that are timed against the forwarded clocks
proc eco_forwarded_outputs {} {
    return [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
}

# Return the setup margin of the current round of eco_close. Each round is
# routed and extracted again, and a repaired path then read up to 0.38 ns
# worse than repair had seen it (the edited nets' old wires, the reroute and
# its antenna diodes), so later rounds repair setup with more margin. Hold
# keeps its margin: 0.15 ns in the third functional round put 494 delay
# cells on paths that extraction had seen met.
set ::eco_round 1
proc eco_setup_margin {} {
    return [expr {0.1 + 0.2 * ($::eco_round - 1)}]
}
proc eco_hold_margin {first} {
    return $first
}

# Repair setup (unless setup_passes is 0; setup_flags go to repair_timing),
# then hold, with both corners loaded. The dram_dq read paths
# cannot be met on the board model and stay out of both. In func and bist the
# outputs timed against the forwarded clocks and the half_clk paths stay out of
# hold repair, and the outputs out of setup repair: with both corners loaded
# they get the slow corner's latency up to their dividers and gates at the fast
# corner too, so they are judged with one corner loaded. Shift has only the
# tester's clock and keeps them all.
proc eco_repair_timing {setup_passes hold_margin {setup_flags {}}} {
    set hold_margin [eco_hold_margin $hold_margin]
    set divided [expr {[llength [get_clocks -quiet half_clk]] > 0}]
    if {$setup_passes > 0} {
        set_false_path -setup -from [get_ports dram_dq*]
        if {$divided} {
            set_false_path -setup -to [eco_forwarded_outputs]
        }
        repair_timing -setup -setup_margin [eco_setup_margin] -repair_tns 100 -max_passes $setup_passes -verbose {*}$setup_flags
    }
    set_false_path -hold -from [get_ports dram_dq*]
    if {$divided} {
        set_false_path -hold -to [eco_forwarded_outputs]
        set_false_path -hold -to [get_clocks half_clk]
        set_false_path -hold -from [get_clocks half_clk]
    }
    if {$::eco_round > 1} {
        eco_mend_hold 0.0 ecomend_$::eco_round
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0.1 -max_buffer_percent 5 -verbose
}

# Put a delay cell in front of each register or macro pin whose hold slack is
# under margin ns, where its setup slack is at least 1 ns. It runs ahead of
# repair_timing in the rounds after the first, on the fresh extraction:
# repair found u_nb_rx/_685_/D at -0.129 ns in shift at the slow corner and
# ended without an edit, and the session's timing after repair_timing no
# longer showed the miss. Return the number of delay cells.
proc eco_mend_hold {margin prefix} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        lappend pins [get_full_name $pin]
    }
    set count 0
    foreach name [lsort -unique $pins] {
        set setup [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
        if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] < 1.0} {
            puts "ECO: hold at $name left, too little setup slack"
            continue
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_$count
        puts "ECO: delay cell in front of $name"
        incr count
    }
    return $count
}

# Give each driver on a failing setup path whose edge is over limit ns a
# buf_8 beside it, where it drives at most 8 loads. A weak gate on a long
# wire is what repair_timing leaves: after three functional rounds, a
# sg13g2_a21oi_2 drove 0.23 pF to a cmd_queue flop with a 1.48 ns edge and
# the path missed by 0.14 ns. Return the number of buffers.
proc eco_mend_setup {limit prefix} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            if {[get_property $pin slew_max] > $limit} {
                lappend drivers [get_full_name $pin]
            }
        }
    }
    set count 0
    foreach name [lsort -unique $drivers] {
        set driver [sta::sta_to_db_pin [get_pins $name]]
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        set loads [lsearch -all -inline -not [lmap iterm [[$driver getNet] getITerms] \
            {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
        if {[llength $loads] == 0 || [llength $loads] > 8} continue
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [eco_timer_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_$count
        puts "ECO: $name on a failing path buffered"
        incr count
    }
    return $count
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
    set ::eco_changed [llength $changed]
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

# Read NAME_max.spef at the slow corner and NAME_min.spef at the fast corner,
# for the corners that the session has loaded
proc eco_read_spefs {name} {
    global flow_dir timing_corners
    foreach corner $timing_corners {
        set spef $flow_dir/${name}_[dict get {slow max fast min} $corner].spef
        if {[llength $timing_corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
        puts "Read $spef at the $corner corner"
    }
}

# Route the changes of the session, extract the result and time it again on
# its own wires, and repeat the repair while it changes cells, up to rounds
# times. Timing after an edit reads the old wires of an edited net until it is
# extracted again: the hold repair of one ECO saw +0.05 ns on a scan-data hop
# whose net a slew repair had split, and sign-off read -0.10 ns there.
# repair is a script run at global level before each round after the first
# (the first round routes the edits that the stage made before calling).
# Save the database as TO with TO.spef, TO_max.spef and TO_min.spef, and fail
# on any detailed-route violation.
proc eco_close {before name to rounds repair} {
    global flow_dir
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$round > 1} {
            set before [eco_snapshot]
            remove_fillers
            global_route -start_incremental -allow_congestion
            set ::eco_round $round
            uplevel #0 $repair
        }
        set violations [eco_route_changed $before ${name}_$round]
        if {$violations > 0} {
            write_db $flow_dir/$to.odb
            error "the ECO $name left $violations detailed route violations, see $flow_dir/reports/eco_${name}_${round}_drc.rpt"
        }
        if {$round > 1 && $::eco_changed == 0} {
            puts "ECO $name: round $round changed nothing"
            break
        }
        # Extract in a session of its own: OpenRCX rewrites the wires that it
        # reads, and the detailed router then stops on their non-orthogonal
        # pieces (DRT-1010)
        write_db $flow_dir/$to.odb
        set ::env(EXTRACT_FROM) $to
        if {[catch {exec openroad -no_init -exit flow/extract.tcl > $flow_dir/extract_${name}_$round.log 2>@1} message]} {
            error "extraction of $to failed, see $flow_dir/extract_${name}_$round.log: $message"
        }
        eco_read_spefs $to
        report_corners $flow_dir/reports/eco_${name}_round_$round.txt
    }
    check_supplies
    write_db $flow_dir/$to.odb
    puts "Wrote $flow_dir/$to.odb"
}

# Route the changes of the session, extract the result and save the database
proc eco_finish {before name to} {
    eco_close $before $name $to 1 {}
}
