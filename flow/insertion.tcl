# Core clock insertion from the ref_clk pad input to every sink, slow corner
source flow/setup.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(INSERTION_DB)] ? $::env(INSERTION_DB) : "build/flow/4_cts.odb"}]
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
set report build/flow/reports/insertion.txt
read_db $database
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed database, estimate a placed one. Extraction fills the
# database alone; the timer takes the parasitics only from a SPEF, and without
# one it timed every wire as zero.
if {[regexp {/[56]_[^/]*$} $database]} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef [file rootname $database]_insertion.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "Measuring core_clk insertion in $database against $limit ns"

# Name the core clock and the clocks generated on its gates' outputs
set core_clocks [concat core_clk [gate_clocks]]
report_worst_slack -max -digits 3

# Return {clock edge arrival} of the latest transition rf at a pin, with the
# edge of its clock at the source and the arrival in ns
proc latest_arrival {pin rf} {
    set latest {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $rf max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {[v^]max (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
            if {$clock ni $::core_clocks} continue
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > [lindex $latest 2]} {
                set latest [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $arrival]
            }
        }
        $paths finish
    }
    return $latest
}

# Measure from the arrival of the same edge at the pad input, so that the board
# driver's own delay stays outside the chip
set port [sta::get_port_pin [get_ports ref_clk]]
foreach edge {rise fall} {
    set pad_arrival($edge) [lindex [latest_arrival $port $edge] 2]
}

# Measure every register and macro clock pin on the core clocks.
# Clock gates are part of the tree, not its sinks. Every sink captures on its
# rising clock pin, so a sink whose rise comes from the falling edge at the pad
# is a falling-edge sink (the forwarded-clock dividers).
set sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks $core_clocks]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "sg13g2_*lgcp_*" $cell]} continue
    lassign [latest_arrival $pin rise] clock edge arrival
    if {$clock eq ""} continue
    set insertion [expr {$arrival - $pad_arrival($edge)}]
    lappend sinks [list $edge $insertion [get_full_name $pin] $clock]
}
if {[llength $sinks] == 0} {
    puts "FAIL: no core_clk sink found"
    exit 1
}

# List the worst sinks of each edge and count those over the limit
set handle [open $report w]
set over 0
foreach edge {rise fall} {
    set group [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $sinks $edge]]
    if {[llength $group] == 0} continue
    set worst [lindex $group 0 1]
    set best [lindex $group end 1]
    set count_over 0
    foreach sink $group {
        if {[lindex $sink 1] > $limit} {
            incr count_over
        }
    }
    incr over $count_over
    puts $handle [format "%s-edge sinks: %d, insertion %.3f to %.3f ns, %d over %.2f ns" \
        $edge [llength $group] $best $worst $count_over $limit]
    foreach sink [lrange $group 0 9] {
        lassign $sink edge insertion name clock
        puts $handle [format "  %7.3f  %-9s %s" $insertion $clock $name]
    }
}
close $handle
puts [exec cat $report]

if {$over > 0} {
    puts "FAIL: $over sinks exceed the core clock insertion limit of $limit ns"
    exit 1
}
puts "PASS: every core_clk sink is within $limit ns"
