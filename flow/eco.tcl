# Timing ECO of amb_chip on the routed database, timed on its extracted wires.
# Global route estimates the wires of this kit at 0.6 to 0.8 of what extraction
# gives, so routing left setup misses that no earlier stage saw: -0.94 ns from
# u_nb_framer into the rdata_buf macros' B_MEN, and weak cells on long wires
# with edges of up to 3.2 ns (runs/final_2.rst). This stage repairs slew,
# capacitance, setup and hold in func at the slow corner with maximum RC and
# the fast corner with minimum RC, moves only the new and resized cells, and
# routes again only their nets.
set eco_mode func
set eco_from 5_route
set eco_name func
set timing_corners {slow fast}
source flow/eco_setup.tcl

# Repair slew, capacitance and fanout, then buffer the weak drivers of long
# nets that repair leaves, below the kit's 2.507 ns limit at the slow corner
eco_repair_design 20
puts "ECO: [eco_buffer_slow_edges 2.0 ecoslew] slow edges buffered"

# Clock nets, which repair leaves alone: give each group of at most 8 loads a
# buf_16 where a net drives more than 8 (the fanout limit of the kit; the tree
# builder left 32 and 16 on two roots in dram_io), and give the loads more than
# 250 um from their driver a buf_8 among them (one leaf of sched_clk reached
# two flops 440 um away with a 228 ps edge at the typical corner), except on
# the receive trees where the edge is good (eco_receive_loads)
set clock_fixes 0
set receive_skipped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $loads] > 8} {
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
        set groups [expr {([llength $sorted] + 7) / 8}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lmap item [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $item 0}]
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [eco_timer_pins $members] -location [pin_centre $members] \
                -buffer_name ecoclk_${clock_fixes} -net_name ecoclk_${clock_fixes}
            incr clock_fixes
        }
        continue
    }
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 250 * [$block getDefUnits]} {
            lappend far $iterm
        }
    }
    if {[llength $far] > 0 && [llength $far] < [llength $loads] && [eco_receive_loads $far 0.19]} {
        incr receive_skipped
        continue
    }
    if {[llength $far] > 0 && [llength $far] < [llength $loads]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [eco_timer_pins $far] -location [pin_centre $far] \
            -buffer_name ecoclk_${clock_fixes} -net_name ecoclk_${clock_fixes}
        incr clock_fixes
    }
}
puts "ECO: $clock_fixes clock buffers added, $receive_skipped receive clock nets with far loads left as they are"

# Keep the registers on each clock's port paths within 0.5 ns of their mean
# arrival, as sign-off asks with macros on the die. The transmit registers on
# half_clk hang near its root, 0.70 ns ahead of the pin registers behind the
# dram_io pin gate, and a few receive capture registers were 0.53 ns early.
# Each early register gets delay cells on its clock pin. The dram_rclk
# registers are left as they are: the board model of that clock gives its
# rising and falling sinks 0.76 ns apart.
set port_fixes 0
foreach {clock ports side} [list half_clk [all_outputs] out sb_rx_clk [get_ports sb_rx_data*] in nb_rx_clk [get_ports nb_rx_data*] in] {
    incr port_fixes [eco_delay_port_registers $clock $ports $side 0.35 0.05 \
        {sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_4 0.1 sg13g2_buf_4 0.1} 0.6 ecoport_$clock]
}
puts "ECO: $port_fixes delay cells on port register clocks"

# Repair setup, then hold
eco_repair_timing 10 0.05
eco_finish $before func 5_eco
