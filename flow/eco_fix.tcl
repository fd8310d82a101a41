# Last ECO of amb_chip on the routed database, after flow/eco_hold.tcl, on the
# SPEF of its database (flow/extract.tcl), from ECO_FROM to ECO_TO. Sign-off of
# the first ECO's result left three misses that repair does not reach
# (runs/final_2.rst):
#   - recovery -0.26 ns at the falling-edge divider flops, whose reset came
#     through the hold delay cells that removal repair had put in the shared
#     reset tree: their reset pins now hang on the tree's root buffer;
#   - a 181 ps edge at the typical corner on a sched_clk leaf whose buffer
#     stood 465 um from all of its loads: such loads get a buffer among them;
#   - six half_clk port registers 0.55 ns ahead of the mean (limit 0.5 ns):
#     the early ones get more delay on their clock pins;
#   - then a 152.5 ps edge on a cmd_queue leaf: weak clock buffers with a slow
#     edge at any load become buf_16.
# Then setup and hold are repaired again in func, with a hold margin of 0.1 ns
# for sign-off's minimum and maximum RC, and only the changed nets are routed
# again.
set timing_corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
source flow/eco_route.tcl
read_db $flow_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/$::env(ECO_FROM).spef
}
report_corners $flow_dir/reports/eco_fix_before.txt
set before [eco_snapshot]
remove_fillers
global_route -start_incremental

# Return the latest rising arrival in ns of a clock at a register's clock pin
proc eco_clock_arrival {pin clock} {
    set latest {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {[v^]max (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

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
    set xs 0
    set ys 0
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
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    if {$near} continue
    set location [list [ord::dbu_to_microns [expr {round($xs / [llength $loads])}]] [ord::dbu_to_microns [expr {round($ys / [llength $loads])}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -location $location -buffer_name ecofix_rep_$repeaters -net_name ecofix_rep_$repeaters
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
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 0.19} {
        replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_16
        incr upsized
    }
}
puts "ECO fix: $upsized clock buffers upsized to buf_16"

# Delay the half_clk port registers that are still more than 0.3 ns ahead of
# the mean
worst_slack -max
set clock_pins {}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
        if {[[$iterm getInst] findITerm CLK] ne "NULL"} {
            dict set clock_pins [[$iterm getInst] getName] [get_pins [[$iterm getInst] getName]/CLK]
        }
    }
}
set arrivals {}
dict for {name pin} $clock_pins {
    set arrival [eco_clock_arrival $pin half_clk]
    if {$arrival ne ""} {
        dict set arrivals $name $arrival
    }
}
if {[dict size $arrivals] == 0} {
    error "no half_clk port registers found"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set delayed 0
dict for {name arrival} $arrivals {
    set missing [expr {$mean - 0.3 - $arrival}]
    if {$missing <= 0.03} continue
    lassign [[$block findInst $name] getLocation] x y
    foreach {cell delay} {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_4 0.1 sg13g2_buf_4 0.1} {
        if {$missing < $delay * 0.5} continue
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ecofix_port_$delayed -net_name ecofix_port_$delayed
        incr delayed
        set missing [expr {$missing - $delay}]
    }
}
puts [format "ECO fix: %d half_clk port registers, mean %.3f ns, %d delay cells" [dict size $arrivals] $mean $delayed]

# Repair setup, then hold, as flow/eco.tcl does
set forwarded_outputs [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
set_false_path -setup -from [get_ports dram_dq*]
set_false_path -setup -to $forwarded_outputs
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 5 -verbose
set_false_path -hold -from [get_ports dram_dq*]
set_false_path -hold -to $forwarded_outputs
set_false_path -hold -to [get_clocks half_clk]
set_false_path -hold -from [get_clocks half_clk]
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -max_buffer_percent 5 -verbose

set violations [eco_route_changed $before fix]
check_supplies
write_db $flow_dir/$::env(ECO_TO).odb
if {$violations > 0} {
    error "the ECO left $violations detailed route violations"
}
