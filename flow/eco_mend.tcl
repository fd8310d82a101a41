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

proc eco_mend_stage {} {
    set prefix ecolast_${::eco_mode}_${::timing_corners}_$::eco_round
    puts "ECO mend: $::eco_mode at the $::timing_corners corner, [eco_mend_hold $::mend_margin $prefix] delay cells"
}
eco_mend_stage
eco_close $before $eco_name $::env(ECO_TO) 3 eco_mend_stage
report_worst_slack -min -digits 4
