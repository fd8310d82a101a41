# Timing repair after the functional ECO's route
set eco_mode func
set eco_from $::env(ECO_FROM)
set eco_name eco1_fix
set timing_corners {slow fast}
source flow/eco_setup.tcl
source flow/eco1_procs.tcl

set start_cells [eco1_read_start $flow_dir/eco1_start_cells.txt]
set start_wires [eco1_read_start $flow_dir/eco1_start_wires.txt]

# Set dont_touch on every start cell and on every net that the ECO has not
# routed again, so that repair sizes and buffers only where timing can have
# moved, and give back each object's own setting afterwards. A start cell that
# repair resized would be legalized and could move.
set held {}
proc eco1_hold_base {} {
    global start_cells start_wires held
    set rerouted [dict create]
    foreach name [eco1_rerouted $start_wires] {
        dict set rerouted $name 1
    }
    set hold [eco1_hold $start_cells $rerouted]
    set held [dict get $hold held]
    set ::free_start [dict get $hold free]
    puts "ECO1 fix: [dict size $rerouted] nets open to repair"
}
# After repair_design, give the free start cells their own master back and
# hold them for repair_timing, which resized three of the deframer's payload
# registers on run release_12's base
proc eco1_hold_free {} {
    global held free_start
    set fixed [eco1_fix_free $free_start]
    lappend held {*}[dict get $fixed held]
    puts "ECO1 fix: [dict get $fixed resized] start cells given back their own master"
}
proc eco1_release_base {} {
    global held
    eco1_release $held
    set held {}
}

# Port skew limit of the ECO, in ns. These procedures read port skew with
# the late derate, about 5% above sign-off's figure: they read sb_rx_clk at
# 0.472 ns on the base's final database, for which sign-off gave 0.431 ns in
# release 1.1. Only a clock that the new wires took past sign-off's own
# limit is repaired, so that the base's clock tree stays as it is.
set skew_clocks {half_clk dram_rclk nb_rx_clk sb_rx_clk}
set skew_limit 0.5

# Repair the port skew of a clock that has moved past the limit, late
# registers only: bringing early ones later needs the receive stage's
# delay chains
proc eco1_port_skew {} {
    set edits 0
    foreach clock $::skew_clocks {
        set skew [eco_port_skew $clock]
        set mean [dict get $skew mean]
        set late 0
        dict for {name arrival} [dict get $skew registers] {
            if {$arrival < $mean - $::skew_limit} {
                error "port skew: $name is [format %.3f [expr {$mean - $arrival}]] ns ahead of the $clock mean, which this stage does not repair"
            }
            if {$arrival > $mean + $::skew_limit} {
                incr late
            }
        }
        if {$late > 0} {
            incr edits [eco_port_skew_repair [list $clock] $::skew_limit 0.3 eco1skew]
        }
    }
    return $edits
}

# Repair slew, capacitance and setup in func on the open nets and the new
# cells, with the exceptions of eco_repair_timing. Hold is left to the last
# hold stage, which runs next on every mode and corner: the delay cells of
# eco_mend_hold cannot go on a dont_touch net (RSZ-3017).
proc eco1_fix_repair {} {
    if {$::eco_round == 1} {
        puts "ECO1 fix: [eco1_port_skew] port skew edits"
    }
    eco1_hold_base
    # After a repeat on placement estimates, repair in the next round
    # stopped on EST-0104 (inconsistent parasitics state) on run
    # release_12's base. The round then makes no edit, which ends the stage.
    if {[catch {eco_repair_design 20} message]} {
        if {![string match "*EST-0104*" $message]} {
            error $message
        }
        puts "ECO1 fix: repair stopped on EST-0104, no repair in round $::eco_round"
        set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
        eco1_release_base
        return
    }
    eco1_hold_free
    set_false_path -setup -from [get_ports dram_dq*]
    set_false_path -setup -to [eco_forwarded_outputs]
    set flags [list -setup -setup_margin [eco_setup_margin] -repair_tns 100 -max_passes 5 -skip_buffer_removal -verbose]
    if {[catch {repair_timing {*}$flags} message]} {
        # The resizer stops on a net whose incremental global route reaches
        # only some of its pins (RSZ-0074 on a fanout buffer's net in the
        # second round on run release_12's base). Repair once more on
        # placement estimates, then time on the extracted wires again.
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "ECO1 fix: repair_timing stopped on RSZ-0074, repeated on placement estimates"
        estimate_parasitics -placement
        repair_timing {*}$flags
        eco_read_spefs $::eco_spef_name
    }
    unset_path_exceptions -setup -from [get_ports dram_dq*]
    unset_path_exceptions -setup -to [eco_forwarded_outputs]
    eco1_release_base
    set ::eco1_chain_nets {}
    puts "ECO1 fix: [eco1_remove_chains $::start_cells] buffers removed from chains"
    lappend ::eco_extra_nets {*}$::eco1_chain_nets
}
eco1_fix_repair
eco_close $before eco1_fix $::env(ECO_TO) 3 eco1_fix_repair

# Check that no start cell moved, and report port skew on the last round's wires
set moved [eco1_moved $start_cells]
if {[llength $moved] > 0} {
    error "[llength $moved] start cells moved or were resized: [lrange $moved 0 9]"
}
foreach clock $skew_clocks {
    eco_port_skew $clock
}
