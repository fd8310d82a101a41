# Hold repair of the SDRAM read path, the last ECO of amb_chip, from ECO_FROM
# to ECO_TO
#
# The read capture is designed for the SDRAM's own read edge (flow/read_edge.tcl),
# which the sign-off constraints cannot express: they time dram_dq as the
# board's sg13g2_buf_8 charging the write direction's 10 pF. The capture
# clock comes through the read-beat gate of dram_io, and with the SDRAM's
# 2.0 ns edge the read data missed hold into the capture registers by 0.18 ns
# at the slow corner (make check-read-path on run release_2), while the other
# ECOs leave dram_dq out of hold repair. This stage times func at the slow
# corner with maximum RC and that edge, and repairs hold on the paths that
# dram_rclk launches alone, the dram_dq inputs among them, with 0.15 ns of
# margin for the check's own extraction (resistance x1.17 as well). Setup on
# the same model has over 5 ns to spare. Weak drivers on setup paths that
# still fail at that corner get a buffer first.
set eco_mode func
set eco_from $::env(ECO_FROM)
set eco_name read
set timing_corners slow
set eco_read_edge [dict get {slow 2.0} slow]
source flow/eco_setup.tcl

proc eco_repair_read_hold {} {
    puts "ECO read: [eco_mend_setup 0.8 ecomend_setup_$::eco_round] weak drivers on failing setup paths buffered"
    set others {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "dram_rclk"} {
            lappend others [get_name $clock]
        }
    }
    set_false_path -hold -from [get_clocks $others]
    if {$::eco_round > 1} {
        eco_mend_hold 0.1 ecomend_read_$::eco_round
    }
    repair_timing -hold -hold_margin [eco_hold_margin 0.15] -setup_margin 0.5 -max_buffer_percent 2 -verbose
}
eco_repair_read_hold
eco_close $before read $::env(ECO_TO) 3 eco_repair_read_hold
