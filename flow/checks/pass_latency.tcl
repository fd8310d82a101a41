# Pass-through latency with pad delays
#
# The testbench measures each direction in core cycles from the latest lane's
# data at the receive pins to the half_clk edge that launches the same UI,
# with ideal clocks and pads. The chip adds two delays to that:
#
#   1. Output: from the half_clk edge at the ref_clk pad to the data at the
#      transmit pins, that is the ref_clk pad, the clock tree to the transmit
#      register, its clock to Q, the wire and the output pad into the SDC's
#      5 pF. This is added whole, taken from the worst lane and edge.
#   2. Receive: the UI is captured when the receive clock reaches the capture
#      flops (receive clock pad and tree), later than in the testbench. That
#      delay reaches the output only through the core's synchronizers, which
#      also see the core clock later by its own insertion, and it is counted
#      in whole core cycles there. It therefore adds one core period for each
#      started period by which the receive capture arrival exceeds the earliest
#      core clock arrival at those synchronizers, and nothing otherwise.
#
# The receive data pad delay is reported but not added, because the capture
# edge, not the data, sets when the UI enters the chip (the port budgets check
# that the data is in time for it). The forwarded clock pad is reported too.
# The latency ends where the data changes at the pin, as it starts where the
# data changes at the receive pin, so the forwarded clock edge is not used.
#
# Seen to fail: PASS_BENCH_LOG=build/checks/missing.log (no bench log),
# PASS_BENCH_LOG pointing at a log without FIGURE lines, PASS_DB=build/flow/1_synth.v
# (read_db error) and PASS_LIMIT=9 (northbound 9.85 cycles on the final database is over), each exit 1.

set limit [expr {[info exists ::env(PASS_LIMIT)] && $::env(PASS_LIMIT) ne "" ? $::env(PASS_LIMIT) : 10.0}]
set bench_log [expr {[info exists ::env(PASS_BENCH_LOG)] && $::env(PASS_BENCH_LOG) ne "" ? $::env(PASS_BENCH_LOG) : "build/tb/logs/workload.log"}]
if {[info exists ::env(PASS_DB)] && $::env(PASS_DB) ne ""} {
    set database $::env(PASS_DB)
} else {
    foreach database {build/flow/6_final.odb build/flow/5_route.odb build/flow/4_cts.odb build/flow/3_place.odb} {
        if {[file exists $database]} break
    }
}

# Read the testbench figures
if {![file readable $bench_log]} {
    puts "FAIL: no testbench log $bench_log (run the workload test first)"
    exit 1
}
set handle [open $bench_log]
set bench_text [read $handle]
close $handle
foreach direction {sb nb} {
    if {![regexp -line "^FIGURE ${direction}_pass_cycles (\[0-9.\]+)\$" $bench_text -> bench($direction)]} {
        puts "FAIL: $bench_log has no FIGURE ${direction}_pass_cycles line"
        exit 1
    }
}
if {![regexp -line {^run \S+, ref_clk period ([0-9.]+) ns$} $bench_text -> period]} {
    puts "FAIL: $bench_log does not state its ref_clk period"
    exit 1
}
puts "Testbench $bench_log: sb_pass_cycles $bench(sb), nb_pass_cycles $bench(nb) at $period ns"

# Read the database at the slow corner with the functional constraints
source flow/setup.tcl
if {![file exists $database] || [catch {read_db $database} message]} {
    puts "FAIL: cannot read $database"
    exit 1
}
puts "Timing $database at the slow corner with propagated clocks"
if {[string match "3_*" [file tail $database]]} {
    puts "Note: no clock tree yet, so the clocks propagate over unbuffered nets and the figures are high"
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# The timer takes extracted parasitics only from a SPEF; without one it timed
# every wire as zero
if {[regexp {/[56]_[^/]*$} $database]} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef [file rootname $database]_pass_latency.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3

# Return the arrival in ns of an edge at a pin
proc arrival {pin min_max edge} {
    set value [get_property $pin arrival_${min_max}_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

# Return the instance pin that clocks the flop of a data pin
proc clock_pin {data_pin} {
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects $data_pin]]/CLK]
    if {[llength $pin] != 1} {
        error "no CLK pin beside [get_full_name $data_pin]"
    }
    return $pin
}

set ref_pad [get_pins u_pad_ref_clk/pad]
set failures 0
foreach direction {sb nb} {
    set rx_clock ${direction}_rx_clk
    set rx_pad [get_pins u_pad_${rx_clock}/pad]

    # Measure the receive data pads
    set data_pad 0.0
    foreach pad [get_cells u_pad_${direction}_rx_data_*] {
        foreach edge {rise fall} {
            set delay [expr {[arrival [get_pins [get_full_name $pad]/p2c] max $edge] - [arrival [get_pins [get_full_name $pad]/pad] max $edge]}]
            set data_pad [expr {max($data_pad, $delay)}]
        }
    }

    # Measure the receive clock at the flops that capture the data pins
    set capture_pins [lsort -unique [lmap path_end [find_timing_paths -from [get_ports ${direction}_rx_data*] \
        -path_delay max -group_path_count 100 -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]]
    if {[llength $capture_pins] < 7} {
        error "found [llength $capture_pins] capture flops for ${direction}_rx_data, expected 7 or more"
    }
    set capture 0.0
    foreach pin $capture_pins {
        set capture [expr {max($capture, [arrival [clock_pin [get_pins $pin]] max rise] - [arrival $rx_pad max rise])}]
    }

    # Measure the core clock, earliest, at the flops that the receive domain feeds
    set sync_pins [lsort -unique [lmap path_end [find_timing_paths -from [get_clocks $rx_clock] \
        -to [get_clocks {core_clk half_clk}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] \
        {get_full_name [get_property $path_end endpoint]}]]
    if {[llength $sync_pins] == 0} {
        error "no path from $rx_clock into the core clock"
    }
    set sync ""
    foreach pin $sync_pins {
        set delay [expr {[arrival [clock_pin [get_pins $pin]] min rise] - [arrival $ref_pad min rise]}]
        if {$sync eq "" || $delay < $sync} {
            set sync $delay
        }
    }

    # Measure the output, from the launching half_clk edge at the ref_clk pad to the data pins
    foreach path_end [find_timing_paths -to [get_ports ${direction}_tx_data*] -path_delay max \
            -group_path_count 100 -endpoint_path_count 2] {
        set clock [get_full_name [get_property $path_end startpoint_clock]]
        if {$clock ne "half_clk"} {
            error "${direction}_tx_data is launched by $clock, not half_clk"
        }
    }
    set output 0.0
    foreach pad [get_cells u_pad_${direction}_tx_data_*] {
        foreach edge {rise fall} {
            set delay [expr {[arrival [get_pins [get_full_name $pad]/pad] max $edge] - [arrival $ref_pad max rise]}]
            set output [expr {max($output, $delay)}]
        }
    }
    set clock_pad [expr {[arrival [get_pins u_pad_${direction}_tx_clk/pad] max rise] - [arrival [get_pins u_pad_${direction}_tx_clk/c2p] max rise]}]

    # Add the output delay, and the receive capture delay in whole core cycles where it exceeds the core's
    set late [expr {$capture - $sync}]
    set receive [expr {$late > 0 ? ceil($late / $period) * $period : 0.0}]
    set total [expr {$bench($direction) + ($output + $receive) / $period}]
    puts [format "%s: receive data pad %.2f ns (not added), receive clock at capture %.2f ns, core clock at synchronizers %.2f ns, forwarded clock pad %.2f ns" \
        $direction $data_pad $capture $sync $clock_pad]
    puts [format "%s: testbench %.2f cycles + output %.2f ns + receive %.2f ns = %.2f cycles, limit %.1f" \
        $direction $bench($direction) $output $receive $total $limit]
    if {$total > $limit} {
        puts "FAIL: $direction pass-through latency [format %.2f $total] cycles exceeds $limit"
        incr failures
    }
}

if {$failures > 0} {
    exit 1
}
puts "PASS: pass-through latency with pad delays within $limit core cycles"
