# Last hold check of amb_chip, after flow/eco_read.tcl: one mode at one
# corner (ECO_MODE, ECO_CORNERS), from ECO_FROM to ECO_TO.
#
# Each hold stage repairs its own mode, and the stages after it edit and
# route nets that its paths share. In run release_8 the shift stages left
# sb_rx_data[1] into u_sb_rx/_686_ at +0.066 ns at the slow corner; the
# later functional stages routed the net of its hold cell again (0.105 to
# 0.090 pF), and sign-off read -0.0004 ns there, as the extraction of the
# read stage's database also did. This stage times the finished database in
# one mode with one corner loaded, as sign-off does, and puts a delay cell in
# front of each register or macro pin whose hold slack is under mend_margin
# ns and whose setup slack is at least 1 ns (eco_mend_hold); then routes,
# extracts and checks again, up to three rounds. The flow runs it for func,
# bist and shift at the slow and fast corners in turn.
#
# At the slow corner in func and bist it first repairs setup of the register
# paths with mend_setup_margin ns to spare, by giving cells on the failing
# paths a stronger drive (eco_mend_setup): in run release_18 the last
# setup repair had been that of the receive stage, and sign-off found three
# u_deframer to u_config_regs paths at -0.063 ns at the slow corner, which the
# hold stages between had left as they were. The fast-corner stages that
# follow mend the hold slack that the resizing takes.
set eco_mode $::env(ECO_MODE)
set eco_from $::env(ECO_FROM)
set timing_corners $::env(ECO_CORNERS)
if {[llength $timing_corners] != 1} {
    error "eco_mend.tcl takes one corner, not '$timing_corners'"
}
set eco_name mend_${eco_mode}_$timing_corners
source flow/eco_setup.tcl

# Hold slack that a pin keeps after this stage, in ns
set mend_margin 0.03
# Setup slack that a register path keeps at the slow corner, in ns, in the
# first round; each later round adds as much again, since a repaired path
# reads worse once its nets are routed and extracted
set mend_setup_margin 0.05

# Repair setup of the register paths at the slow corner: the dram_dq read
# inputs (timed on the board model) and the outputs (timed against the
# forwarded clocks) stay out, as in eco_repair_timing. repair_timing cannot
# serve here: on this database it stops on nets whose global route it cannot
# read (RSZ-0074 on u_core/u_config_regs/_0699_ in a trial of run
# release_18's database), and on placement estimates it found no violation
# and left the session's parasitics unusable for the next round (EST-0104).
# So each cell on a path under the margin, the data path's flops included and
# the clock tree left out, is a candidate for the next drive strength of its
# own function, and the two with the largest stage delay on each path take
# it. Resizing needs no new wire estimate: the timer keeps the extracted
# wires and takes the new pin capacitances. Return the number of cells
# resized.
proc eco_next_size {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
        return ""
    }
    if {![dict exists $::eco_sizes $base]} {
        return ""
    }
    set next ""
    foreach candidate [dict get $::eco_sizes $base] {
        if {$candidate > $size && ($next eq "" || $candidate < $next)} {
            set next $candidate
        }
    }
    return [expr {$next eq "" ? "" : "${base}_$next"}]
}
set ::eco_sizes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> base size]
                && [lsearch -exact {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1} [$master getName]] < 0} {
            dict lappend ::eco_sizes $base $size
        }
    }
}
proc eco_mend_setup {} {
    set margin [expr {$::mend_setup_margin * $::eco_round}]
    set_false_path -setup -from [get_ports dram_dq*]
    set_false_path -setup -to [eco_forwarded_outputs]
    set worst [worst_slack -max]
    puts "ECO mend: $::eco_mode setup at the slow corner [format %.4f $worst] ns before resizing, margin $margin ns"
    set resize {}
    set paths 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        incr paths
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set iterm [sta::sta_to_db_pin $pin]
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                    set inst [$iterm getInst]
                    set next [eco_next_size [[$inst getMaster] getName]]
                    if {$next ne "" && ![[$inst getMaster] isBlock]} {
                        lappend stages [list [$inst getName] $next [expr {$arrival - $previous}]]
                    }
                }
            }
            set previous $arrival
        }
        foreach stage [lrange [lsort -real -decreasing -index 2 $stages] 0 1] {
            dict set resize [lindex $stage 0] [lindex $stage 1]
        }
    }
    dict for {name master} $resize {
        replace_cell [get_cells $name] $master
    }
    puts "ECO mend: $paths paths under $margin ns, [dict size $resize] cells resized, setup [format %.4f [worst_slack -max]] ns after"
    return [dict size $resize]
}

proc eco_mend_stage {} {
    set prefix ecolast_${::eco_mode}_${::timing_corners}_$::eco_round
    if {$::timing_corners eq "slow" && $::eco_mode ne "shift"} {
        eco_mend_setup
    }
    puts "ECO mend: $::eco_mode at the $::timing_corners corner, [eco_mend_hold $::mend_margin $prefix] delay cells"
}
eco_mend_stage
eco_close $before $eco_name $::env(ECO_TO) 3 eco_mend_stage
report_worst_slack -min -digits 4
