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
# paths with mend_setup_margin ns to spare, by sizing and buffering, without
# removing buffers (hold delay cells among them): in run release_18 the last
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
# forwarded clocks) stay out, as in eco_repair_timing. The resizer stops on
# a net whose global route it cannot read (RSZ-0074, seen on
# u_core/config_data[18] in the fix stage of run release_18): it then
# repairs on placement estimates, and the round's routing and extraction
# time the result on its own wires.
proc eco_mend_setup {} {
    set margin [expr {$::mend_setup_margin * $::eco_round}]
    set_false_path -setup -from [get_ports dram_dq*]
    set_false_path -setup -to [eco_forwarded_outputs]
    set worst [worst_slack -max]
    puts "ECO mend: $::eco_mode setup at the slow corner [format %.4f $worst] ns before repair, margin $margin ns"
    if {$worst >= $margin} {
        return
    }
    set repair [list repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes 5 \
        -skip_buffer_removal -skip_gate_cloning -verbose]
    if {[catch $repair message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "ECO mend: repair_timing stopped on RSZ-0074, repeated on placement estimates"
        estimate_parasitics -placement
        {*}$repair
        eco_read_spefs $::eco_spef_name
    }
    puts "ECO mend: $::eco_mode setup at the slow corner [format %.4f [worst_slack -max]] ns after repair"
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
