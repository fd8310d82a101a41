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
# paths with mend_setup_margin ns to spare, by useful skew at the capture
# registers (eco_mend_setup): in run release_18 the last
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

# Mend setup of the register paths at the slow corner by useful skew: the
# dram_dq read inputs (timed on the board model) and the outputs (timed
# against the forwarded clocks) stay out, as in eco_repair_timing. Neither
# repair_timing nor resizing serves here. In a trial on run release_18's
# database repair_timing stopped on a net whose global route it cannot read
# (RSZ-0074 on u_core/u_config_regs/_0699_), found nothing on placement
# estimates and left the next round's parasitics unusable (EST-0104); sizing
# up the slowest cells of the four paths under 0.05 ns took them from +0.001
# to -0.152 ns once routed, since the larger cells moved up to 13 um. So a
# register (not a clock gate) whose setup slack is under the margin gets a
# buffer in front of its clock pin (a buf_4, about 0.12 ns at the slow corner,
# or a dlygate4sd1_1, about 0.25 ns, whichever covers the need), where the
# paths that it
# launches keep the margin after the delay, its hold slack at this corner is
# at least the delay and 0.25 ns (the fast-corner stage that follows mends
# hold by delay cells on data), and its insertion stays within 3.40 ns at
# maximum RC (insertion_trim of flow/clock_trim.tcl). A clock gate whose
# enable's setup slack is under the margin gets the same at its own clock pin
# where the registers and macros behind it allow it (eco_mend_gate). Return
# the number of buffers.
set skew_cells {sg13g2_buf_4 0.12 sg13g2_dlygate4sd1_1 0.25}
source flow/clock_trim.tcl

# Return the first of skew_cells, with its delay, that covers need ns, or an
# empty cell
proc eco_skew_cell {need} {
    foreach {candidate delay} $::skew_cells {
        if {$delay >= $need} {
            return [list $candidate $delay]
        }
    }
    return [list "" 0.0]
}

proc eco_mend_setup {} {
    set margin [expr {$::mend_setup_margin * $::eco_round}]
    set_false_path -setup -from [get_ports dram_dq*]
    set_false_path -setup -to [eco_forwarded_outputs]
    set worst [worst_slack -max]
    puts "ECO mend: $::eco_mode setup at the slow corner [format %.4f $worst] ns, margin $margin ns"
    set ends {}
    set gates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
            dict set gates [$inst getName] [list [get_full_name $pin] [get_property $path slack]]
            continue
        }
        dict set ends [$inst getName] [list [get_full_name $pin] [get_property $path slack]]
    }
    set clocks [concat core_clk [gate_clocks]]
    set pad [eco_clock_arrival [sta::get_port_pin [get_ports ref_clk]] core_clk]
    set count 0
    dict for {name end} $ends {
        lassign $end endpoint slack
        lassign [eco_skew_cell [expr {$margin - $slack}]] cell delay
        if {$cell eq ""} {
            puts "ECO mend: $endpoint at [format %.4f $slack] ns left, more than [lindex $::skew_cells end] ns missing"
            continue
        }
        set clock_pin [get_pins $name/CLK]
        set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
        set out [expr {[llength $launched] > 0 ? [get_property [lindex $launched 0] slack] : 1e9}]
        set held [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1]
        set hold [expr {[llength $held] > 0 ? [get_property [lindex $held 0] slack] : 1e9}]
        set arrival [eco_latest_arrival $clock_pin $clocks]
        set insertion [expr {$arrival eq "" ? 0.0 : $arrival - $pad}]
        if {$out < $delay + $margin || $hold < $delay + 0.25 || $insertion + $delay > $::insertion_trim} {
            puts [format "ECO mend: %s at %.4f ns left: launched paths %.4f ns, hold %.4f ns, insertion %.3f ns" \
                $endpoint $slack $out $hold $insertion]
            continue
        }
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ecoskew_${::eco_mode}_${::eco_round}_$count -net_name ecoskew_${::eco_mode}_${::eco_round}_$count
        puts [format "ECO mend: %s at %.4f ns, a %s in front of its clock pin (launched paths %.4f ns, hold %.4f ns, insertion %.3f ns)" \
            $endpoint $slack $cell $out $hold $insertion]
        incr count
    }
    set gate_count 0
    dict for {name end} $gates {
        lassign $end endpoint slack
        if {[eco_mend_gate $name $endpoint $slack $margin $clocks $pad $gate_count]} {
            incr gate_count
        }
    }
    puts "ECO mend: [dict size $ends] registers and [dict size $gates] clock gates under $margin ns, $count register and $gate_count gate clock pin buffers"
    return [expr {$count + $gate_count}]
}

# Return the clock pins of the registers and macros that a clock gate's GCLK
# iterm reaches through buffers, delay cells and further clock gates;
# antenna diodes are left out
proc eco_gated_sinks {gclk} {
    set sinks {}
    set net [$gclk getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} continue
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
            lappend sinks {*}[eco_gated_sinks [$inst findITerm X]]
        } elseif {[string match "sg13g2_*lgcp_*" $master]} {
            lappend sinks {*}[eco_gated_sinks [$inst findITerm GCLK]]
        } else {
            lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

# Mend setup at a clock gate's enable by useful skew: a buf_4 or a
# dlygate4sd1_1 in front of the gate's clock pin delays every register and
# macro behind it. In run release_20 the write gate of a u_wdata_buf macro
# pair missed by 0.136 ns at the slow corner, from a u_deframer register
# through the command queue's fanout tree; only the pair's two SRAMs' port A
# hang on that gate, and no path starts there. The delay goes in where
#   - the paths that the gated registers and macros launch keep the margin
#     after it,
#   - the gate's own enable keeps hold slack of the delay and 0.25 ns, as a
#     register's data pin does in eco_mend_setup,
#   - each data pin of the gated registers and macros either keeps hold slack
#     of mend_margin after it, or has setup slack of 1 ns with it, so that
#     the hold mend of this stage and of the fast-corner stages after it can
#     put a delay cell in front of the pin (eco_mend_hold),
#   - and the gated clock pins stay within 3.40 ns of insertion.
# Return 1 where a cell was put in.
proc eco_mend_gate {name endpoint slack margin clocks pad index} {
    lassign [eco_skew_cell [expr {$margin - $slack}]] cell delay
    if {$cell eq ""} {
        puts "ECO mend: clock gate $endpoint at [format %.4f $slack] ns left, more than [lindex $::skew_cells end] ns missing"
        return 0
    }
    set inst [[ord::get_db_block] findInst $name]
    set sinks [eco_gated_sinks [$inst findITerm GCLK]]
    if {[llength $sinks] == 0} {
        puts "ECO mend: clock gate $endpoint at [format %.4f $slack] ns left, no register or macro behind it"
        return 0
    }
    set launched [find_timing_paths -path_delay max -from $sinks -group_path_count 1]
    set out [expr {[llength $launched] > 0 ? [get_property [lindex $launched 0] slack] : 1e9}]
    set held [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1]
    set hold [expr {[llength $held] > 0 ? [get_property [lindex $held 0] slack] : 1e9}]
    set insertion 0.0
    foreach pin $sinks {
        set arrival [eco_latest_arrival $pin $clocks]
        if {$arrival ne ""} {
            set insertion [expr {max($insertion, $arrival - $pad)}]
        }
    }
    set short {}
    set cells [lsort -unique [lmap pin $sinks {get_full_name [get_cells -of_objects $pin]}]]
    set sink_names [lmap pin $sinks {get_full_name $pin}]
    foreach pin [get_pins -of_objects [get_cells $cells] -filter "direction == input"] {
        if {[get_full_name $pin] in $sink_names} continue
        set min_paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
        if {[llength $min_paths] == 0} continue
        set pin_hold [get_property [lindex $min_paths 0] slack]
        if {$pin_hold - $delay >= $::mend_margin} continue
        set max_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        set pin_setup [expr {[llength $max_paths] > 0 ? [get_property [lindex $max_paths 0] slack] : 1e9}]
        if {$pin_setup + $delay < 1.0} {
            lappend short [format "%s (hold %.4f, setup %.4f)" [get_full_name $pin] $pin_hold $pin_setup]
        }
    }
    set report [format "launched paths %.4f ns, enable hold %.4f ns, %d gated clock pins, insertion %.3f ns" \
        $out $hold [llength $sinks] $insertion]
    if {$out < $delay + $margin || $hold < $delay + 0.25 || $insertion + $delay > $::insertion_trim || [llength $short] > 0} {
        puts [format "ECO mend: clock gate %s at %.4f ns left: %s; pins without room for hold: %s" \
            $endpoint $slack $report [expr {[llength $short] ? [join $short ", "] : "none"}]]
        return 0
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ecogate_${::eco_mode}_${::eco_round}_$index -net_name ecogate_${::eco_mode}_${::eco_round}_$index
    puts [format "ECO mend: clock gate %s at %.4f ns, a %s in front of its clock pin (%s)" $endpoint $slack $cell $report]
    return 1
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
