# Hold ECO of amb_chip in one mode, after flow/eco_fix.tcl
# ECO_MODE (shift, bist or func), ECO_CORNERS ("slow fast", the default,
# "slow" or "fast"), from ECO_FROM to ECO_TO, database names under FLOW_DIR.
# These stages come last, so that no later edit of a clock or a net moves the
# paths that they repair: the last functional ECO of run release_2 put a
# repeater on a receive leaf and split a scan-data net after the hold stages,
# and sign-off then read -0.34 ns on receive inputs in shift and -0.10 ns on a
# scan-data hop. Each stage routes, extracts and times its repair again, up to
# three rounds (eco_close).
set eco_mode $::env(ECO_MODE)
set eco_from $::env(ECO_FROM)
set timing_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set eco_name ${eco_mode}[expr {[llength $timing_corners] == 1 ? "_$timing_corners" : ""}]
source flow/eco_setup.tcl

# Repair hold of a test mode or of func with both corners loaded, dram_dq
# aside. Setup is left to the func stages: bist times exactly as func does on
# these paths, and shift runs at 20 MHz. Shift runs with one corner loaded at
# a time, because its inputs count from their clock at a reference pin, whose
# latency mixes the corners otherwise: the delay cells on the receive capture
# clocks left nb_rx_data inputs 0.126 ns short at the slow corner while a
# session with both corners saw them met.
#
# With the fast corner alone in func, repair hold of the half_clk paths, which
# the divided clock's own latency then times right. The dram_dq inputs and the
# other clocks' paths, repaired with both corners loaded, stay out.
proc eco_repair_half_hold {} {
    set_false_path -hold -from [get_ports dram_dq*]
    set unrelated {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "half_clk"} {
            lappend unrelated [get_name $clock]
        }
    }
    set_false_path -hold -from [get_clocks $unrelated] -to [get_clocks $unrelated]
    set_false_path -hold -to [eco_forwarded_outputs]
    if {$::eco_round > 1} {
        eco_mend_hold 0.0 ecomend_half_$::eco_round
    }
    repair_timing -hold -hold_margin [eco_hold_margin 0.05] -setup_margin 0.1 -max_buffer_percent 5 -verbose
}
if {$eco_mode eq "func" && [llength $timing_corners] == 1} {
    set repair eco_repair_half_hold
} else {
    set repair {eco_repair_timing 0 0.05}
}
uplevel #0 $repair
eco_close $before $eco_name $::env(ECO_TO) 3 $repair
