# Procedures of the ECO stages
source flow/macro_diodes.tcl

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

# Port skew as sign-off measures it: each register on a clock's port paths
# within 0.5 ns of the mean arrival of all the clock's registers (macros
# aside), not of the port registers alone. In run release_7 the half_clk
# mean over its 278 registers was 2.535 ns and five dram_io pin registers
# stood at 3.048 ns; the dram_rclk mean over 156 registers was 2.557 ns and
# its eight read-data capture registers, below the return gate and the
# capture gate, stood at 3.05 to 3.09 ns. These procedures read the latest
# rising arrival with the constraints' 5% late derate, which sign-off's
# figure leaves out, so they read about 5% more skew than sign-off.
# Return the sinks of a clock as sign-off counts them for port skew: the
# clock pins of registers (macros aside) that its rising edge reaches, each with
# its latest rising arrival in ns. A dict of pin name to arrival.
proc eco_clock_sinks {clock} {
    worst_slack -max
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
    }
    set sinks [dict create]
    foreach pin $pins {
        set arrival [eco_clock_arrival $pin $clock]
        if {$arrival ne ""} {
            dict set sinks [get_full_name $pin] $arrival
        }
    }
    return $sinks
}

# Return the registers on a clock's port paths, by instance name, each with
# its latest rising arrival of the clock: the registers that capture from a
# timed input or launch to a timed output. Clock gates that an input enables
# are no registers.
proc eco_port_registers {clock} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction eq "input" && [sta::is_clock [sta::get_port_pin $port]]} continue
        if {$direction in {input inout bidirect}} { lappend inputs $port }
        if {$direction in {output inout bidirect tristate}} { lappend outputs $port }
    }
    set names [dict create]
    foreach {side ports} [list endpoint $inputs startpoint $outputs] {
        set option [expr {$side eq "endpoint" ? "-from" : "-to"}]
        foreach path_end [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path_end $side]
            if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set block [ord::get_db_block]
    set registers [dict create]
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [string match "*lgcp*" [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
        set arrival [eco_clock_arrival [get_pins $name/CLK] $clock]
        if {$arrival ne ""} {
            dict set registers $name $arrival
        }
    }
    return $registers
}

# Return a dict with a clock's mean arrival over its registers, the number
# of them, and its port registers with their arrivals; print the worst
# The port registers are found by path search once and kept: the hold
# repair of a round sets false paths to the outputs, after which the search
# finds no half_clk port register.
proc eco_port_skew {clock} {
    global eco_port_register_names
    set sinks [eco_clock_sinks $clock]
    if {[dict size $sinks] == 0} {
        error "no registers found on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
    if {![info exists eco_port_register_names($clock)]} {
        set eco_port_register_names($clock) [dict keys [eco_port_registers $clock]]
    }
    set registers [dict create]
    foreach name $eco_port_register_names($clock) {
        set arrival [eco_clock_arrival [get_pins $name/CLK] $clock]
        if {$arrival eq ""} {
            error "no arrival of $clock at $name/CLK"
        }
        dict set registers $name $arrival
    }
    if {[dict size $registers] == 0} {
        error "no port registers found on $clock"
    }
    set worst 0.0
    set worst_name ""
    dict for {name arrival} $registers {
        if {abs($arrival - $mean) > $worst} {
            set worst [expr {abs($arrival - $mean)}]
            set worst_name $name
        }
    }
    puts [format "ECO port skew: %s %d registers, mean %.3f ns, %d port registers, worst %.3f ns at %s" \
        $clock [dict size $sinks] $mean [dict size $registers] $worst $worst_name]
    return [dict create mean $mean count [dict size $sinks] registers $registers]
}

# Return the input pin of a clock cell that the pull may move: a buffer's A
# or a clock gate's CLK, or "" for any other cell
proc eco_clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
        return A
    }
    if {[string match "sg13g2_*lgcp_*" $master]} {
        return CLK
    }
    return ""
}

# Find how to bring the registers on a clock net need ns earlier: a cell on
# their clock path (a buffer or a clock gate, the deepest first) whose clock
# input moves up to a net that drives it through buffers alone, skipping
# them. The new net keeps at most 8 loads (the kit's fanout limit), and its
# driver is a buf_8 or buf_16 within reach um of the cell. Return {inst pin net saving} or
# an empty list, or {inst moved} where a cell on the path has moved already
# (in the dict moved), which serves these registers too.
proc eco_find_pull {clock net need reach moved} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[dict exists $moved [$inst getName]]} {
            return [list $inst moved]
        }
        set pin [eco_clock_input $inst]
        if {$pin eq ""} break
        set input_net [[$inst findITerm $pin] getNet]
        if {$input_net eq "NULL"} break
        set start [eco_clock_arrival [get_pins [$inst getName]/$pin] $clock]
        lassign [$inst getLocation] x y
        set upper $input_net
        for {set skip 1} {$skip <= 4} {incr skip} {
            set upper_driver [$upper getFirstOutput]
            if {$upper_driver eq "NULL"} break
            set buffer [$upper_driver getInst]
            if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} break
            set upper [[$buffer findITerm A] getNet]
            if {$upper eq "NULL" || $start eq ""} break
            set reached [eco_clock_arrival [get_pins [$buffer getName]/A] $clock]
            if {$reached eq ""} break
            set saving [expr {$start - $reached}]
            set loads [llength [lsearch -all -inline -not [lmap iterm [$upper getITerms] {$iterm isOutputSignal}] 1]]
            set top [$upper getFirstOutput]
            if {$top eq "NULL"} break
            lassign [[$top getInst] getLocation] top_x top_y
            set distance [expr {(abs($x - $top_x) + abs($y - $top_y)) / double($units)}]
            # A clock gate's weak output takes no more loads
            set strong [string match "sg13g2_buf_\[18\]*" [[[$top getInst] getMaster] getName]]
            if {$saving >= $need && $loads < 8 && $distance <= $reach && $strong} {
                return [list $inst $pin $upper $saving]
            }
        }
        set net $input_net
    }
    return {}
}

# Bring the port registers of each clock within limit ns of the clock's mean
# as sign-off measures it. Late ones (below the clock gates of the return
# domain or behind the ECOs' far-load buffers) are brought to target ns after
# the mean by moving a cell of their clock path up past buffers
# (eco_find_pull); early ones get delay cells up to target ns before it
# (eco_lift_flops of flow/eco_receive.tcl). The moved pins' nets are listed in
# ::eco_extra_nets, which the next route takes up. Return the number of
# edits.
proc eco_port_skew_repair {clocks limit target prefix} {
    global eco_extra_nets
    set edits 0
    set block [ord::get_db_block]
    set moved [dict create]
    foreach clock $clocks {
        worst_slack -max
        set skew [eco_port_skew $clock]
        set mean [dict get $skew mean]
        set late [dict create]
        set early {}
        dict for {name arrival} [dict get $skew registers] {
            if {$arrival > $mean + $limit} {
                dict lappend late [[[$block findInst $name] findITerm CLK] getNet] $name
            } elseif {$arrival < $mean - $limit} {
                lappend early $name
            }
        }
        dict for {net names} $late {
            set latest [tcl::mathfunc::max {*}[lmap name $names {dict get $skew registers $name}]]
            set need [expr {$latest - $mean - $target}]
            set move [eco_find_pull $clock $net $need 400 $moved]
            if {[llength $move] == 0} {
                puts [format "ECO port skew: %s: %d late port registers on %s at %.3f ns, no move found for %.3f ns" \
                    $clock [llength $names] [$net getName] $latest $need]
                continue
            }
            lassign $move inst pin upper saving
            # Registers on several leaves below one cell: the first move serves them all
            if {$pin eq "moved"} {
                puts "ECO port skew: $clock: [llength $names] late port registers on [$net getName] below [$inst getName], moved already"
                continue
            }
            dict set moved [$inst getName] 1
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $upper
            lappend eco_extra_nets [$old getName] [$upper getName]
            incr edits
            puts [format "ECO port skew: %s: %d late port registers on %s at %.3f ns: %s/%s moved from %s to %s, %.3f ns earlier (%.3f needed)" \
                $clock [llength $names] [$net getName] $latest [$inst getName] $pin [$old getName] [$upper getName] $saving $need]
        }
        if {[llength $early] > 0} {
            incr edits [eco_lift_flops $early flop_arrival [expr {$mean - $target}] ${prefix}_[string map {_clk ""} $clock] "early port registers"]
        }
    }
    return $edits
}
set ::eco_extra_nets {}

# Repair slew, capacitance and fanout in func with a margin. scan_shift
# (3,135 scan-enable pins) and the nets from test_mode are constant in every
# mode, and repair leaves a constant net alone, so the test inputs are freed
# meanwhile. Sign-off had judged a 139.9 ns edge on scan_shift.
proc eco_repair_design {margin} {
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    if {[catch {repair_design -slew_margin $margin -cap_margin $margin -verbose} message]} {
        # The resizer stops on a net whose incremental global route reaches
        # only some of its pins (RSZ-0074, the cmd_queue fanout net of the
        # fix stage's third round in run release_12). Repair once more on
        # placement estimates, then time the rest on the extracted wires again.
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "ECO: repair_design stopped on RSZ-0074, repeated on placement estimates"
        estimate_parasitics -placement
        repair_design -slew_margin $margin -cap_margin $margin -verbose
        eco_read_spefs $::eco_spef_name
    }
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

# Legalize the cells that are new or resized since the snapshot and the
# diodes that macro pins on new nets need, route their nets again, repair the antennas that the new wires make, fill the rows and
# return the number of detailed-route violations. global_route
# -start_incremental must have run before the edits.
proc eco_route_changed {before name} {
    global flow_dir
    set block [ord::get_db_block]
    # A new cell at a macro's pin puts the pin on a new net: give it a diode
    macro_diodes eco_${name}_diode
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
    foreach net_name $::eco_extra_nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set nets $net_name $net
        }
    }
    set ::eco_extra_nets {}
    incr ::eco_changed [dict size $nets]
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
    if {[dict size $nets] == 0} {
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
    set ::eco_spef_name $name
    foreach corner $timing_corners {
        set spef $flow_dir/${name}[dict get {slow _max fast _min typ {}} $corner].spef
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
        # Keep the last round's database when a later round's repair stops
        # on a net whose global route it cannot read (RSZ-0074, seen in the
        # third round of ECO fix on run release_18): that database is routed
        # and extracted, and the edits of the stopped round are not
        if {$round > 1} {
            set before [eco_snapshot]
            remove_fillers
            global_route -start_incremental -allow_congestion
            set ::eco_round $round
            if {[catch {uplevel #0 $repair} message]} {
                if {![string match "*RSZ-0074*" $message]} {
                    error $message
                }
                puts "ECO $name: round $round stopped ($message), $flow_dir/$to.odb of round [expr {$round - 1}] kept"
                return
            }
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
