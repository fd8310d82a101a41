# Receive-clock ECO of amb_chip, after flow/eco_fix.tcl and before the hold
# stages (flow/eco_hold.tcl), from ECO_FROM to ECO_TO.
#
# A UI enters the core when the core flops that take data from a receive
# domain (the pointer synchronizers, the repeat and merge registers) sample
# it. Where the core clock reaches the earliest of them before the receive
# clock reaches the capture flops of the receive data pins, the UI waits one
# more core cycle, and pass-through grows by a whole cycle (Fling-AMB
# specification, Pass-through; make check-pass-latency counts it so). The tree
# stage aims these samplers after the receive clock on placement parasitics,
# but the routed wires and the first two ECOs move both clocks: in run
# release_6 the first functional ECO's far-load clock buffers took the
# northbound capture clock from 2.30 to 2.75 ns, its clock edits brought the
# samplers from 2.24 to 1.90 ns, and northbound pass-through read 10.02
# cycles against the limit of 10.
#
# The same ECO's far-load buffers put the capture flops 0.93 ns after the
# mean of the northbound port registers, over sign-off's 0.5 ns; they are
# now left off the receive trees where the edge is good (flow/eco.tcl), and
# routed they still stood 0.59 ns after the mean.
#
# This stage first delays the port registers of each receive clock that
# arrive more than port_window before the latest of them, which raises the
# mean and leaves the latest, the capture flops that set pass-through, where
# they are. It then measures both clocks as the check does, at the slow corner on
# the extracted wires: the latest rising receive clock at the capture flops
# from the receive clock pad, and the earliest rising core clock at each
# sampler from the ref_clk pad. Each clock net whose samplers arrive less
# than the margin after the capture clock gets delay cells ahead of those
# samplers, one at a time while the timer still reads them early, then a
# buffer that drives them. Setup is repaired after it; hold follows in the
# hold stages, which run after this one. Each round routes and extracts the
# edits and measures again.
#
# Between the two, in the first round, the port registers of half_clk,
# dram_rclk and both receive clocks are held to sign-off's port skew, which
# takes the mean over all of a clock's registers (eco_port_skew_repair of
# flow/eco_route.tcl): in run release_7 five dram_io pin registers stood
# 0.513 ns after the half_clk mean, behind two far-load buffers of the first
# ECOs, and the read-data capture registers 0.533 ns after the dram_rclk
# mean, below the capture gate's own leaf and fanout buffers.
set eco_mode func
set eco_from $::env(ECO_FROM)
set eco_name receive
set timing_corners slow
source flow/eco_setup.tcl

# The samplers come this many ns after the receive capture clock
set receive_margin 0.25
# The port registers of a receive clock come within this many ns below the latest
set port_window 0.4
# where any of them stands more than this many ns from their mean
set port_trigger 0.45
# At most this many delay cells ahead of one net's flops in one round
set receive_chain 8
# Port registers that stand more than skew_limit ns from the mean of all of
# their clock's registers, as sign-off measures port skew against 0.5 ns, are
# brought to skew_target ns from it (eco_port_skew_repair), in the first
# round; the later rounds report the skew on the new wires
set skew_clocks {half_clk dram_rclk nb_rx_clk sb_rx_clk}
set skew_limit 0.42
set skew_target 0.3

# Return the arrival in ns of a rising edge at a pin, late or early
proc receive_arrival {pin min_max} {
    set value [get_property $pin arrival_${min_max}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

# Return the names of the flops at the ends of a set of timing paths. The
# names are taken before any arrival is read: reading arrivals while the path
# ends of a query are still in use stopped OpenSTA on an internal assertion.
proc receive_endpoint_flops {path_ends} {
    set names {}
    foreach path_end $path_ends {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} continue
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $names]
}

# Return the latest receive clock at the capture flops of a direction, in ns
# from its clock pad
proc receive_capture {direction} {
    set flops [receive_endpoint_flops [find_timing_paths -from [get_ports ${direction}_rx_data*] \
        -path_delay max -group_path_count 100 -endpoint_path_count 1]]
    if {[llength $flops] < 7} {
        error "found [llength $flops] capture flops for ${direction}_rx_data, expected 7 or more"
    }
    set pad [receive_arrival [get_pins u_pad_${direction}_rx_clk/pad] max]
    set capture 0.0
    foreach flop $flops {
        set capture [expr {max($capture, [receive_arrival [get_pins $flop/CLK] max] - $pad)}]
    }
    return $capture
}

# Return the core flops that take data from a direction's receive clock
proc receive_samplers {direction} {
    set flops [receive_endpoint_flops [find_timing_paths -from [get_clocks ${direction}_rx_clk] \
        -to [get_clocks {core_clk half_clk}] -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
    if {[llength $flops] == 0} {
        error "no path from ${direction}_rx_clk into the core clock"
    }
    return $flops
}

# Return the earliest core clock at a sampler, in ns from the ref_clk pad
proc sampler_arrival {flop} {
    return [expr {[receive_arrival [get_pins $flop/CLK] min] - [receive_arrival [get_pins u_pad_ref_clk/pad] min]}]
}

# Return the latest rising clock at a flop's clock pin, in ns from the clock's source
proc flop_arrival {flop} {
    return [receive_arrival [get_pins $flop/CLK] max]
}

# Delay the clock of the flops that arrive before target ns by the arrival
# command (a procedure that takes a flop's name). The flops on one clock net
# get one chain: delay cells, one at a time while the timer still reads the
# earliest of them more than a buffer's delay early, each inserted between
# the last one and the flops, then a buf_4 nearest the flops that drives
# them. Return the number of cells added.
proc eco_lift_flops {flops arrival target prefix what} {
    global receive_chain eco_lift_cells
    set block [ord::get_db_block]
    set early [dict create]
    foreach flop $flops {
        if {[$arrival $flop] < $target} {
            set iterm [[$block findInst $flop] findITerm CLK]
            dict lappend early [[$iterm getNet] getName] $flop
        }
    }
    set cells 0
    dict for {net_name group} $early {
        set pins [get_pins [lmap flop $group {string cat $flop /CLK}]]
        set location [pin_centre [lmap flop $group {[$block findInst $flop] findITerm CLK}]]
        set start [tcl::mathfunc::min {*}[lmap flop $group {$arrival $flop}]]
        set reached $start
        set added 0
        while {$reached < $target - 0.1 && $added < $receive_chain} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pins -location $location \
                -buffer_name ${prefix}_$eco_lift_cells -net_name ${prefix}_$eco_lift_cells
            incr eco_lift_cells
            incr cells
            incr added
            set reached [tcl::mathfunc::min {*}[lmap flop $group {$arrival $flop}]]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
            -buffer_name ${prefix}_$eco_lift_cells -net_name ${prefix}_$eco_lift_cells
        incr eco_lift_cells
        incr cells
        set reached [tcl::mathfunc::min {*}[lmap flop $group {$arrival $flop}]]
        puts [format "ECO receive: %d %s on %s from %.3f to %.3f ns with %d delay cells and a buffer" \
            [llength $group] $what $net_name $start $reached $added]
    }
    return $cells
}
set eco_lift_cells 0

# Bring the port registers of each receive clock within window ns below the
# latest of them, where one stands more than trigger ns from their mean. Sign-off holds them within 0.5 ns of their mean (with
# macros on the die), and the capture flops of the northbound data pins sit
# below two clock gates, 0.59 ns after the mean in run release_6 when routed:
# the earlier ones are delayed, which raises the mean, and the latest, which
# also set pass-through, stay. Return the number of cells added.
proc eco_lift_port_registers {window trigger prefix} {
    worst_slack -max
    set cells 0
    foreach direction {sb nb} {
        # The clock gates that the data pins enable (u_nb_rx/_651_) are no
        # registers: delaying one delays the capture flops below it
        set flops {}
        foreach flop [receive_endpoint_flops [find_timing_paths -from [get_ports ${direction}_rx_data*] \
                -path_delay max -group_path_count 1000 -endpoint_path_count 1]] {
            if {![string match "*lgcp*" [[[[ord::get_db_block] findInst $flop] getMaster] getName]]} {
                lappend flops $flop
            }
        }
        set arrivals [lmap flop $flops {flop_arrival $flop}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts [format "ECO receive: %s_rx_clk port registers %d, %.3f to %.3f ns, mean %.3f ns" \
            $direction [llength $flops] $earliest $latest $mean]
        # Only a clock whose registers stand more than trigger ns from their
        # mean is lifted: each cell on a receive tree runs at idle
        if {$latest - $mean > $trigger || $mean - $earliest > $trigger} {
            incr cells [eco_lift_flops $flops flop_arrival [expr {$latest - $window}] ${prefix}_${direction}port "port registers"]
        }
    }
    return $cells
}

# Delay the samplers that arrive less than margin ns after the capture clock.
# Return the number of cells added.
proc eco_delay_samplers {margin prefix} {
    worst_slack -max
    set cells 0
    foreach direction {sb nb} {
        set capture [receive_capture $direction]
        set target [expr {$capture + $margin}]
        set samplers [receive_samplers $direction]
        set arrivals [lmap flop $samplers {sampler_arrival $flop}]
        puts [format "ECO receive: %s capture clock %.3f ns, %d samplers, earliest %.3f ns, target %.3f ns" \
            $direction $capture [llength $samplers] [tcl::mathfunc::min {*}$arrivals] $target]
        incr cells [eco_lift_flops $samplers sampler_arrival $target ${prefix}_${direction}rx samplers]
    }
    return $cells
}

# After the first round, setup is repaired by sizing alone: in the second
# round of the first trial of this stage, on the database of run release_6,
# repair_timing stopped the session with RSZ-0074 (no global route to one
# pin of a cmd_queue net) while it rebuffered 20 endpoints at -0.060 ns,
# which sizing and pin swaps had already brought to +0.087 ns.
proc eco_receive_repair {} {
    puts "ECO receive: [eco_lift_port_registers $::port_window $::port_trigger ecorx_$::eco_round] cells on port register clocks"
    if {$::eco_round == 1} {
        puts "ECO receive: [eco_port_skew_repair $::skew_clocks $::skew_limit $::skew_target ecoskew] port skew edits"
    } else {
        foreach clock $::skew_clocks {
            eco_port_skew $clock
        }
    }
    puts "ECO receive: [eco_delay_samplers $::receive_margin ecorx_$::eco_round] cells on sampler clocks"
    if {$::eco_round == 1} {
        eco_repair_timing 5 0.05
    } else {
        eco_repair_timing 5 0.05 {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
    }
}
eco_receive_repair
eco_close $before receive $::env(ECO_TO) 3 eco_receive_repair
# Port skew on the last round's wires
foreach clock $skew_clocks {
    eco_port_skew $clock
}
