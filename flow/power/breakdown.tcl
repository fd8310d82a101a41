# Core power by clock branch of one bench run
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set run $::env(POWER_RUN)
set out_dir $::env(POWER_DIR)

# Stop on a missing input before the long reads, so that a run never falls back to other data
set vcd $out_dir/$run.vcd
foreach file [list $::env(POWER_ODB) $vcd] {
    if {![file readable $file]} {
        error "breakdown: cannot read $file"
    }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    error "breakdown: cannot read $spef"
}

# Read the design and its activity exactly as the unit budget does
read_db $::env(POWER_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
read_vcd -scope power_tb/tb/dut $vcd
report_activity_annotation

# Stop when the dump misses the flops, since the timer then falls back to default activity without an error
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "direction == input"]
set annotated 0
foreach pin $flop_pins {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
    }
}
puts "Flop inputs annotated from the dump: $annotated of [llength $flop_pins]"
if {$annotated < 0.95 * [llength $flop_pins]} {
    error "breakdown: $vcd annotates only $annotated of [llength $flop_pins] flop inputs"
}

# Map clock ports to their clocks
set port_clock [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            dict set port_clock [get_full_name $source] [get_name $clock]
        }
    }
}

# Drop the escapes of a database name
proc plain_name {db_inst} {
    return [string map {\\ ""} [$db_inst getName]]
}

# Match buffers, inverters and delay cells
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Match the clock multiplexer wrappers
proc is_clock_mux {name master} {
    return [expr {[string match "sg13g2_mux2_*" $master] && [string match "*_clock_mux/*" $name]}]
}

# Find the net on the first input or the output of a cell
proc input_net {db_inst} {
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {db_inst} {
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Name the clock source of a net: walk back through buffers, inverters and delay
# cells to a clock gate, a clock multiplexer or a clock pad. Other drivers give none.
proc net_source {net} {
    global source_cache port_clock
    if {$net eq "NULL"} {
        return {none -}
    }
    set key [$net getName]
    if {[info exists source_cache($key)]} {
        return $source_cache($key)
    }
    set result {none -}
    foreach bterm [$net getBTerms] {
        if {[dict exists $port_clock [$bterm getName]]} {
            set result [list root [dict get $port_clock [$bterm getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [$iterm isInputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set name [plain_name $driver]
        if {[string match "sg13g2_*lgcp*" $master]} {
            set result [list gate $name]
        } elseif {[is_clock_mux $name $master]} {
            set result [list mux $name]
        } elseif {$master eq "sg13g2_IOPadIn"} {
            set port [[[$driver findITerm pad] getNet] getName]
            if {[dict exists $port_clock $port]} {
                set result [list root [dict get $port_clock $port]]
            }
        } elseif {[is_repeater $master]} {
            set result [net_source [input_net $driver]]
        }
    }
    set source_cache($key) $result
    return $result
}

# Name the clock behind a multiplexer by its functional input
proc mux_clock {mux_name} {
    global block
    set mux [$block findInst [string map {[ \\[ ] \\]} $mux_name]]
    lassign [net_source [[$mux findITerm A0] getNet]] kind name
    if {$kind eq "root"} {
        return $name
    }
    if {$kind eq "mux"} {
        return [mux_clock $name]
    }
    return "-"
}

# Find the gate or root above a gate's clock pin, looking through multiplexers
proc gate_parent {db_gate} {
    global block
    set source [net_source [[$db_gate findITerm CLK] getNet]]
    while {[lindex $source 0] eq "mux"} {
        set mux [$block findInst [string map {[ \\[ ] \\]} [lindex $source 1]]]
        set source [net_source [[$mux findITerm A0] getNet]]
    }
    return $source
}

# Count the sinks below a clock net by kind: gates, flops and other loads.
# Buffers are looked through, gates and multiplexers are not.
proc sink_counts {net} {
    global sink_cache
    set key [$net getName]
    if {[info exists sink_cache($key)]} {
        return $sink_cache($key)
    }
    set counts [dict create gates 0 flops 0 other 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match "sg13g2_*lgcp*" $master]} {
            dict incr counts gates
        } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
            dict incr counts flops
        } elseif {[is_repeater $master]} {
            set output [output_net $load]
            if {$output ne "NULL"} {
                dict for {kind count} [sink_counts $output] {
                    dict incr counts $kind $count
                }
            }
        } else {
            dict incr counts other
        }
    }
    set sink_cache($key) $counts
    return $counts
}

# Name the unit of an instance from its hierarchy, as the unit budget groups it
proc unit_of {name} {
    if {![regexp {^u_core/([^/]+)/} $name -> unit]} {
        return [expr {[string match "u_core/*" $name] ? "amb_core" : ""}]
    }
    if {[regexp {^u_[a-z]+_gate$|_clock_mux$} $unit]} {
        return clock_root
    }
    if {![string match "u_*" $unit] || [string match "*_reset_sync" $unit]} {
        return amb_core
    }
    return $unit
}

# Find the unit of the logic that a buffer drives, through further buffers
proc load_unit {db_inst depth} {
    set votes [dict create]
    foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load_iterm [[$iterm getNet] getITerms] {
            if {![$load_iterm isInputSignal] || [$load_iterm isOutputSignal]} continue
            set load [$load_iterm getInst]
            set unit [unit_of [plain_name $load]]
            if {$unit eq "" && $depth < 8 && [is_repeater [[$load getMaster] getName]]} {
                set unit [load_unit $load [expr {$depth + 1}]]
            }
            if {$unit ne ""} {
                dict incr votes $unit
            }
        }
    }
    if {[dict size $votes] == 0} {
        return ""
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

set block [ord::get_db_block]
set clock_period [get_property [get_clocks core_clk] period]

# Count rising edges per core cycle on a pin
proc edges_per_cycle {pin} {
    global clock_period
    return [expr {[lindex [get_property $pin activity] 0] * $clock_period * 1e-9 / 2.0}]
}

# Place every clock gate in the gating hierarchy
set gate_parent_of [dict create]
set gate_clock [dict create]
foreach gate [get_cells -hier -filter "ref_name =~ sg13g2_*lgcp*"] {
    set name [get_full_name $gate]
    lassign [gate_parent [sta::sta_to_db_inst $gate]] kind source
    if {$kind eq "gate"} {
        dict set gate_parent_of $name $source
    } else {
        dict set gate_parent_of $name ""
        dict set gate_clock $name $source
    }
}

# Climb to the root gate of a branch
proc root_gate {name} {
    global gate_parent_of
    while {[dict get $gate_parent_of $name] ne ""} {
        set name [dict get $gate_parent_of $name]
    }
    return $name
}
set root_gates {}
foreach name [dict keys $gate_parent_of] {
    if {[dict get $gate_parent_of $name] eq ""} {
        lappend root_gates $name
    }
}
puts "Clock gates: [dict size $gate_parent_of], [llength $root_gates] of them on an ungated root"

# Add one instance's power to a group; key is kind, group name and clock
set totals [dict create]
proc add_power {key power cells clocked} {
    global totals
    foreach field {internal switching leakage cells clocked} value [list {*}[lrange $power 0 2] $cells $clocked] {
        if {[dict exists $totals $key $field]} {
            set value [expr {[dict get $totals $key $field] + $value}]
        }
        dict set totals $key $field $value
    }
}

# Sort every instance of the unit budget into one group
set scene [sta::cmd_scene]
set dlygate_count 0
set tree_dlygate_count 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match "sg13g2_IOPad*" $master] || [string match "sg13g2_Filler*" $master]
        || $master in {sg13g2_Corner bondpad_70x70}} {
        if {$master ne "sg13g2_IOPadIn"} continue
    }
    set power [sta::instance_power $inst $scene]
    set db_inst [sta::sta_to_db_inst $inst]
    set unit [unit_of $name]
    if {[string match "sg13g2_dlygate*" $master]} {
        incr dlygate_count
    }

    # Input pads count with their core-side net only
    if {$master eq "sg13g2_IOPadIn"} {
        set power [list 0.0 [lindex $power 1] 0.0]
        set port [[[$db_inst findITerm pad] getNet] getName]
        if {[dict exists $port_clock $port]} {
            add_power [list clock_pad [dict get $port_clock $port] [dict get $port_clock $port]] $power 1 0.0
        } else {
            add_power {input_pads data -} $power 1 0.0
        }
        continue
    }

    # Flops and latches by unit
    if {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} {
            set clock_pin [get_pins $name/GATE_N]
        }
        add_power [list flops [expr {$unit eq "" ? "chip" : $unit}] -] $power 1 [edges_per_cycle $clock_pin]
        continue
    }

    # Clock gates by their root gate
    if {[string match "sg13g2_*lgcp*" $master]} {
        set root [root_gate $name]
        set clock [dict get $gate_clock $root]
        set edges [edges_per_cycle [get_pins $name/GCLK]]
        if {$root eq $name} {
            add_power [list gate_root $root $clock] $power 1 $edges
        } else {
            add_power [list gates_below $root $clock] $power 1 $edges
        }
        continue
    }

    # Clock multiplexers
    if {[is_clock_mux $name $master]} {
        add_power [list mux $name [mux_clock $name]] $power 1 0.0
        continue
    }

    # Clock tree cells by the gate, multiplexer or root above them
    if {[is_repeater $master]} {
        lassign [net_source [input_net $db_inst]] kind source
        if {$kind ne "none"} {
            if {[string match "sg13g2_dlygate*" $master]} {
                incr tree_dlygate_count
            }
            switch $kind {
                gate {
                    set root [root_gate $source]
                    add_power [list tree_below $root [dict get $gate_clock $root]] $power 1 0.0
                }
                mux {
                    add_power [list tree_mux $source [mux_clock $source]] $power 1 0.0
                }
                root {
                    # Sort a trunk cell by the kinds of sink below it: gates, flops,
                    # other loads, or shared where it drives more than one kind. A
                    # dummy load goes with its driver.
                    set output [output_net $db_inst]
                    set counts [expr {$output eq "NULL" ? {gates 0 flops 0 other 0} : [sink_counts $output]}]
                    if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
                        set counts [sink_counts [input_net $db_inst]]
                    }
                    set reaches [lmap {reach count} $counts {expr {$count > 0 ? $reach : [continue]}}]
                    set reach [expr {[llength $reaches] == 1 ? "to_[lindex $reaches 0]" : "shared"}]
                    add_power [list tree_root $source:$reach $source] $power 1 0.0
                }
            }
            continue
        }
    }

    # Hold delay cells and repair buffers by the unit they sit in or drive
    set repair_buffer [expr {[regexp {^sg13g2_buf} $master] && ![regexp {/_[0-9]+_$} $name]}]
    if {[string match "sg13g2_dlygate*" $master] || $repair_buffer} {
        set kind [expr {[string match "sg13g2_dlygate*" $master] ? "hold" : "buffers"}]
        if {$unit eq "" || $unit eq "amb_core"} {
            set load [load_unit $db_inst 0]
            if {$load ne ""} {
                set unit $load
            }
        }
        add_power [list $kind [expr {$unit eq "" ? "chip" : $unit}] -] $power 1 0.0
        continue
    }

    # Macros and the remaining logic by unit
    if {[string match "RM_*" $master]} {
        add_power [list macros $unit -] $power 1 0.0
    } elseif {$unit ne ""} {
        add_power [list logic $unit -] $power 1 0.0
    } else {
        add_power [list other chip -] $power 1 0.0
    }
}

# Report the sinks of every ungated root tree
foreach pad [get_cells -filter "ref_name == sg13g2_IOPadIn"] {
    set db_pad [sta::sta_to_db_inst $pad]
    set port [[[$db_pad findITerm pad] getNet] getName]
    if {[dict exists $port_clock $port]} {
        puts "Sinks of the [dict get $port_clock $port] root tree: [sink_counts [[$db_pad findITerm p2c] getNet]]"
    }
}
puts "Delay cells: $dlygate_count, $tree_dlygate_count of them in the clock tree"

# Write the groups in mW, with cells and clock edges per core cycle
set handle [open $out_dir/${run}_branches.txt w]
puts $handle [format "%-12s %-48s %-10s %11s %12s %10s %9s %6s %8s" \
    kind group clock internal_mw switching_mw leakage_mw total_mw cells clocked]
set sum 0.0
foreach key [lsort [dict keys $totals]] {
    lassign $key kind group clock
    set internal [expr {1e3 * [dict get $totals $key internal]}]
    set switching [expr {1e3 * [dict get $totals $key switching]}]
    set leakage [expr {1e3 * [dict get $totals $key leakage]}]
    set total [expr {$internal + $switching + $leakage}]
    set sum [expr {$sum + $total}]
    puts $handle [format "%-12s %-48s %-10s %11.5f %12.5f %10.5f %9.5f %6d %8.2f" $kind $group $clock \
        $internal $switching $leakage $total [expr {round([dict get $totals $key cells])}] [dict get $totals $key clocked]]
}
puts $handle "# delay cells $dlygate_count in clock tree $tree_dlygate_count"
close $handle
puts [exec cat $out_dir/${run}_branches.txt]
puts [format "Sum of groups: %.3f mW" $sum]
