# SDRAM read path with the board's read edge
#
# The sign-off constraints time the read direction of dram_dq as the board's
# sg13g2_buf_8 charging the write direction's 10 pF, after an input delay
# that already contains the board. This check times the same capture with the
# edge that the SDRAM gives at the pins instead, one corner per session.
#
# Seen to fail: READ_PATH_EDGE=8.0 (beyond the pads' tables),
# READ_PATH_EXTRA_DELAY=4.5 (setup -0.40 ns at the slow corner) and
# READ_PATH_ODB naming a missing database, each exit 1.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting READ_PATH_CORNER slow]
if {$corner ni {slow fast}} {
    puts "FAIL: READ_PATH_CORNER is $corner, not slow or fast"
    exit 1
}
set database [setting READ_PATH_ODB build/flow/6_final.odb]
set out_dir [setting READ_PATH_DIR build/checks]
file mkdir $out_dir

# Read the database at one corner
set timing_corners $corner
source flow/setup.tcl
if {![file exists $database] || [catch {read_db $database} message]} {
    puts "FAIL: cannot read $database"
    exit 1
}

# Read the functional constraints without the board driver on the read ports
source flow/read_edge.tcl
read_edge_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract at the corner's RC, unless a SPEF is given. The factors are the
# median ratios of the kit's maximum and minimum extraction rules to its
# nominal ones, for resistance and for capacitance.
set spef [setting READ_PATH_SPEF ""]
if {$spef eq ""} {
    lassign [dict get {slow {1.17 1.13} fast {0.83 0.87}} $corner] res_factor cap_factor
    puts "Extracting $database with resistance x$res_factor and capacitance x$cap_factor"
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
    set spef $out_dir/read_path_$corner.spef
    write_spef $spef
}
if {![file readable $spef] || [catch {read_spef $spef} message]} {
    puts "FAIL: cannot read $spef"
    exit 1
}

# Drive the read ports with the SDRAM's own edge
set edge [setting READ_PATH_EDGE [dict get $read_edge_ns $corner]]
apply_read_edge $edge
set data_ports [get_ports {dram_dq[*]}]

# Shift the read data window for the fail test
set extra_delay [setting READ_PATH_EXTRA_DELAY 0.0]
if {$extra_delay != 0.0} {
    set_input_delay -clock dram_rclk -min [expr {1.0 + $extra_delay}] $data_ports
    set_input_delay -clock dram_rclk -max [expr {8.0 + $extra_delay}] $data_ports
}
puts [format "Read path of %s at the %s corner: edge %.2f ns (10 to 90%%) on dram_dq and dram_rclk, read data %.1f to %.1f ns after dram_rclk" \
    $database $corner $edge [expr {1.0 + $extra_delay}] [expr {8.0 + $extra_delay}]]

set failures 0

# Keep the edge within the pads' input tables, which end at 3.5 ns
# (sg13g2_IOPadIn and sg13g2_IOPadInOut30mA, pad to p2c, at both corners).
# The bidirectional pad pin sets no limit of its own and takes the library's
# default of 1.2 ns, which is not a table range, so it is not applied here.
if {$edge > 3.5} {
    puts "FAIL: edge of $edge ns is beyond the pads' input tables (3.5 ns)"
    incr failures
}

# Find the capture registers by their outputs
set capture_cells {}
foreach net [get_nets {u_core/u_dram_io/capture[*]}] {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        lappend capture_cells [get_cells -of_objects $pin]
    }
}
if {[llength $capture_cells] != 8} {
    puts "FAIL: found [llength $capture_cells] capture registers, expected 8"
    exit 1
}
set capture_data {}
set capture_clocks {}
foreach cell $capture_cells {
    lappend capture_data [get_pins [get_full_name $cell]/D]
    lappend capture_clocks [get_pins [get_full_name $cell]/CLK]
}

# Report the worst setup and hold path from the pins into the capture registers
foreach {check path_delay} {setup max hold min} {
    set paths [find_timing_paths -from $data_ports -to $capture_data -path_delay $path_delay \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] != 8} {
        puts "FAIL: $check: [llength $paths] paths from dram_dq to the capture registers, expected 8"
        incr failures
        continue
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path
        }
    }
    set worst_slack [get_property $worst slack]
    puts [format "%s: worst slack %.3f ns from %s" $check $worst_slack [get_full_name [get_property $worst startpoint]]]
    report_checks -path_delay $path_delay -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 3
    if {$worst_slack < 0.0} {
        puts "FAIL: $check slack [format %.3f $worst_slack] ns on the read path"
        incr failures
    }
}

# Report the pulse width at every dram_rclk sink. The timer leaves out the
# pulse-width checks of a clock that an exception starts from, so the
# exceptions of dram_rclk, which bound only its crossings, are removed first.
unset_path_exceptions -from [get_clocks dram_rclk]
unset_path_exceptions -to [get_clocks dram_rclk]
with_output_to_variable pulse_report {
    report_check_types -min_pulse_width -verbose -digits 3
}
puts $pulse_report
set rclk_sinks [lmap pin [all_registers -clock_pins -clock [get_clocks dram_rclk]] {get_full_name $pin}]
if {![regexp {Pin: (\S+)} $pulse_report -> pulse_pin] || ![regexp {(-?[0-9.]+)\s+slack} $pulse_report -> pulse_slack]} {
    puts "FAIL: no pulse-width check reported"
    incr failures
} elseif {$pulse_pin ni $rclk_sinks} {
    puts "FAIL: the worst pulse-width check is on $pulse_pin, not on a dram_rclk sink"
    incr failures
} else {
    puts [format "pulse width: worst slack %.3f ns on %s" $pulse_slack $pulse_pin]
    if {$pulse_slack < 0.0} {
        puts "FAIL: pulse-width slack $pulse_slack ns on dram_rclk"
        incr failures
    }
}

# Measure the spread of the late clock arrival at the capture registers
set skew_limit 0.5
set arrivals [lmap pin $capture_clocks {get_property $pin arrival_max_rise}]
foreach pin $capture_clocks arrival $arrivals {
    puts [format "  dram_rclk at %-40s %.3f ns" [get_full_name $pin] $arrival]
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "port skew: %.3f ns between the 8 capture registers, limit %.1f ns" $skew $skew_limit]
if {$skew > $skew_limit} {
    puts "FAIL: capture registers [format %.3f $skew] ns apart"
    incr failures
}

if {$failures > 0} {
    puts "FAIL: $failures read-path checks failed at the $corner corner"
    exit 1
}
puts "PASS: read path at the $corner corner"
