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
# maximum RC (insertion_trim of flow/clock_trim.tcl). Return the number of
# buffers.
set skew_cells {sg13g2_buf_4 0.12 sg13g2_dlygate4sd1_1 0.25}
source flow/clock_trim.tcl
proc eco_mend_setup {} {
    set margin [expr {$::mend_setup_margin * $::eco_round}]
    set_false_path -setup -from [get_ports dram_dq*]
    set_false_path -setup -to [eco_forwarded_outputs]
    set worst [worst_slack -max]
    puts "ECO mend: $::eco_mode setup at the slow corner [format %.4f $worst] ns, margin $margin ns"
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        if {[string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} continue
        dict set ends [$inst getName] [list [get_full_name $pin] [get_property $path slack]]
    }
    set clocks [concat core_clk [gate_clocks]]
    set pad [eco_clock_arrival [sta::get_port_pin [get_ports ref_clk]] core_clk]
    set count 0
    dict for {name end} $ends {
        lassign $end endpoint slack
        set need [expr {$margin - $slack}]
        set cell ""
        foreach {candidate delay} $::skew_cells {
            if {$delay >= $need} {
                set cell $candidate
                break
            }
        }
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
    puts "ECO mend: [dict size $ends] registers under $margin ns, $count clock pin buffers"
    return $count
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
