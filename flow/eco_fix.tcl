# Second ECO of amb_chip on the routed database
# It runs after flow/eco.tcl and before the hold stages (flow/eco_hold.tcl),
# from ECO_FROM to ECO_TO. Sign-off of the first ECO's result left three
# misses that repair does not reach (runs/final_2.rst):
#   - recovery -0.26 ns at the falling-edge divider flops, whose reset came
#     through the hold delay cells that removal repair had put in the shared
#     reset tree: their reset pins now hang on the tree's root buffer;
#   - a 181 ps edge at the typical corner on a sched_clk leaf whose buffer
#     stood 465 um from all of its loads: such loads get a buffer among them;
#   - six half_clk port registers 0.55 ns ahead of the mean (limit 0.5 ns):
#     the early ones get more delay on their clock pins;
#   - then a 152.5 ps edge on a cmd_queue leaf: weak clock buffers with a slow
#     edge at any load become buf_16.
# Then slew, setup and hold are repaired again in func at sign-off's corners
# and RC, and only the changed nets are routed again.
set eco_mode func
set eco_from $::env(ECO_FROM)
set eco_name fix
set timing_corners {slow fast}
source flow/eco_setup.tcl
source flow/clock_trim.tcl

# Return the net at the top of the buffer chain that drives a net
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match "sg13g2_buf_*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        set upper [$input getFirstOutput]
        if {$upper eq "NULL" || (![string match "sg13g2_buf_*" [[[$upper getInst] getMaster] getName]] \
                && ![string match "sg13g2_dlygate*" [[[$upper getInst] getMaster] getName]])} {
            return $net
        }
        set net $input
    }
}

# Hang the reset pins of the falling-edge flops on their reset tree's root,
# behind a buffer of their own where the root would then drive more than 8
# loads (the kit's fanout limit; sign-off found 10)
set rewired 0
set moved_pins {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} continue
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver eq "NULL" || ![string match "sg13g2_inv_*" [[[$clock_driver getInst] getMaster] getName]]} continue
    set reset_pin [$inst findITerm RESET_B]
    set root [tree_root [$reset_pin getNet]]
    if {$root eq [$reset_pin getNet]} continue
    foreach net [list [$reset_pin getNet] $root] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    $reset_pin disconnect
    $reset_pin connect $root
    dict lappend moved_pins [$root getName] $reset_pin
    puts "ECO fix: [$inst getName]/RESET_B now on [$root getName]"
    incr rewired
}

# Give clock loads that stand more than 250 um from their driver, all of them,
# a buffer among them; pads and the nets that pads drive are left alone
set repeaters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "sg13g2_IOPad*" [[[$driver getInst] getMaster] getName]]} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $loads] == 0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set near 0
    foreach iterm $loads {
        if {[string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]]} {
            set near 1
            break
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 250 * [$block getDefUnits]} {
            set near 1
            break
        }
    }
    if {$near} continue
    if {[eco_receive_loads $loads 0.19]} {
        puts "ECO fix: [$net getName] left as it is, a receive clock net with a good edge"
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [eco_timer_pins $loads] \
        -location [pin_centre $loads] -buffer_name ecofix_rep_$repeaters -net_name ecofix_rep_$repeaters
    incr repeaters
}
dict for {root_name pins} $moved_pins {
    set root [$block findNet $root_name]
    if {[llength [$root getITerms]] - 1 <= 8} continue
    lassign [[[$root getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $pins {get_pins "[[$iterm getInst] getName]/RESET_B"}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ecofix_reset -net_name ecofix_reset
}
puts "ECO fix: $rewired reset pins on their tree's root, $repeaters clock repeaters"

# Upsize the buffers that drive a clock pin with an edge over 0.19 ns at the
# slow corner; sign-off's limit is 150 ps at the typical corner, where a
# cmd_queue leaf reached 152.5 ps after the first ECOs
worst_slack -max
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact {sg13g2_buf_4 sg13g2_buf_8} [[[$driver getInst] getMaster] getName]] < 0} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [eco_timer_pins [list $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 0.19} {
        replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_16
        incr upsized
    }
}
puts "ECO fix: $upsized clock buffers upsized to buf_16"

# Move a leaf clock buffer to the centre of its loads' bounding box where its
# far register loads have an edge over 0.175 ns at the slow corner once the
# buffer is upsized. In run release_18 two cmd_queue leaves each had five
# flops within 33 um of their buf_16 and three about 245 um away, whose wire
# gave them 0.197 ns at the slow corner and 158.7 ps at the typical corner
# (sign-off's limit 150 ps); the rule above skips them, since not all of their
# loads are far. Moving the buffer halves the longest wire and adds no level
# to the tree, whose insertion is at its limit in the cmd_queue branch. The
# moved buffer counts as a new cell, so it is legalized and its nets are
# routed again.
proc eco_is_register {iterm} {
    return [regexp {^sg13g2_(s?df|dl[lh])} [[[$iterm getInst] getMaster] getName]]
}
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * [$block getDefUnits]} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} continue
    if {[llength [lsearch -all -inline -not [lmap iterm $far {eco_is_register $iterm}] 1]] > 0} continue
    set worst [tcl::mathfunc::max {*}[lmap pin [eco_timer_pins $far] {get_property $pin slew_max}]]
    if {$worst <= 0.175} continue
    set inst [$driver getInst]
    eco_centre_on_loads $inst $loads
    dict unset before [$inst getName]
    puts "ECO fix: [$inst getName] moved to the centre of its [llength $loads] loads, [llength $far] far loads at [format %.3f $worst] ns"
    incr moved
}
puts "ECO fix: $moved leaf clock buffers moved"

# Trim the core clock's insertion. The limit is 3.5 ns from the ref_clk pad
# at the slow corner (Fling-AMB requirements, clock insertion), and the tree
# stage balances every branch to the latest, with delay cells in the early
# ones. In run release_18 the check found 24 cmd_queue flops at up to 3.649
# ns, behind twelve buffers and gates, five of them a buf_4 or buf_8; with
# those upsized, a trial found write-data buffer flops behind three
# dlygate4sd2_1 of the tree's balancing at 3.549 ns. So for each register over
# insertion_trim ns (this stage times maximum RC, the check nominal RC), the
# cells on its clock path from the register up to its root gate (or the root
# buffers of the ungated branches) get a faster size, the nearest first, until
# the estimated saving covers the excess: a buf_4 or buf_8 becomes a buf_16
# (0.06 and 0.03 ns), a dlygate4sd3_1 a dlygate4sd2_1 (0.25 ns) and a
# dlygate4sd2_1 a dlygate4sd1_1 (0.07 ns). It runs in every round
# (eco_fix_repair below), on that round's extraction; setup and hold are
# repaired after it. The procedures are in flow/clock_trim.tcl.

# Delay the half_clk port registers that are still more than 0.3 ns ahead of
# the mean
eco_delay_port_registers half_clk [all_outputs] out 0.3 0.03 \
    {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_4 0.1 sg13g2_buf_4 0.1} 0.5 ecofix_port

# Repair slew, setup and hold again, then route, extract and time the result
# again, up to three rounds: timing after an edit reads the edited nets' old
# wires, and sign-off found three u_mbist paths at -0.60 ns that the one
# round of run release_2 had seen met
proc eco_fix_repair {} {
    eco_trim_insertion $::insertion_trim
    eco_repair_design 20
    puts "ECO fix: [eco_buffer_slow_edges 2.0 ecofix_slew_$::eco_round] slow edges buffered"
    puts "ECO fix: [eco_buffer_macro_pins 0.45 ecofix_macro_$::eco_round] macro pin nets buffered"
    eco_repair_timing 5 0.05
}
eco_fix_repair
eco_close $before fix $::env(ECO_TO) 3 eco_fix_repair
