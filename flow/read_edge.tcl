# The SDRAM's own read edge on the read ports, shared by the read-path check
# (flow/checks/read_path.tcl) and the read-path hold repair (flow/eco_read.tcl)
#
# The sign-off constraints time the read direction of dram_dq as the board's
# sg13g2_buf_8 charging the write direction's 10 pF. An SDR SDRAM's LVTTL
# output into the 10 pF board load switches in about 2.0 ns from 10 to 90% at
# its slow corner and 0.5 ns at its fast corner.
set read_port_names {dram_dq[*] dram_rclk}
set read_edge_ns {slow 2.0 fast 0.5}

# Read a mode's constraints without the board driver on the read ports. The
# timer keeps a driving cell over any later set_input_transition, so the
# driver is never set on them.
proc read_edge_sdc {sdc} {
    rename set_driving_cell board_set_driving_cell
    proc set_driving_cell {args} {
        set driven {}
        foreach port [lindex $args end] {
            if {![string match {dram_dq\[*\]} [get_name $port]] && [get_name $port] ne "dram_rclk"} {
                lappend driven $port
            }
        }
        board_set_driving_cell {*}[lrange $args 0 end-1] $driven
    }
    set status [catch {read_sdc $sdc} message]
    rename set_driving_cell {}
    rename board_set_driving_cell set_driving_cell
    if {$status} {
        error "cannot read $sdc: $message"
    }
}

# Drive the read ports with an edge of edge ns from 10 to 90%. Port transitions
# are in the cell library's 20 to 80% thresholds, hence 0.75. The 10 pF on
# dram_dq loads only the write direction, so it is taken off.
proc apply_read_edge {edge} {
    global read_port_names
    set_input_transition [expr {0.75 * $edge}] [get_ports $read_port_names]
    set_load 0.0 [get_ports {dram_dq[*]}]
}
