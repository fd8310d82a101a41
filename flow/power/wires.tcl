# Routed wire by clock branch and unit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set run $::env(POWER_RUN)
set out_dir $::env(POWER_DIR)
set vcd $out_dir/$run.vcd
set lengths_file $out_dir/net_lengths.txt
foreach file [list $::env(POWER_ODB) $::env(POWER_SPEF) $vcd $lengths_file] {
    if {![file readable $file]} {
        error "wires: cannot read $file"
    }
}

# Read the routed design, its extracted wires and the run's activity
read_db $::env(POWER_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_sdc constraints/func.sdc
read_spef $::env(POWER_SPEF)
read_vcd -scope power_tb/tb/dut $vcd

# Take routed lengths from flow/power/wire_lengths.py, since the Tcl view of dbWire gives no length
set net_length [dict create]
set handle [open $lengths_file]
while {[gets $handle line] >= 0} {
    set split [string last " " $line]
    dict set net_length [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
}
close $handle

set block [ord::get_db_block]
set clock_period [get_property [get_clocks core_clk] period]
set scene [sta::cmd_scene]
set supply 1.2

# Map clock ports to their clocks
set port_clock [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            dict set port_clock [get_full_name $source] [get_name $clock]
        }
    }
}

proc plain_name {db_inst} {
    return [string map {\\ ""} [$db_inst getName]]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc is_clock_mux {name master} {
    return [expr {[string match "sg13g2_mux2_*" $master] && [string match "*_clock_mux/*" $name]}]
}

proc input_net {db_inst} {
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Name the clock source of a net as the power breakdown does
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

proc unit_of {name} {
    if {![regexp {^u_core/([^/]+)/} $name -> unit]} {
        return [expr {[string match "u_core/*" $name] ? "amb_core" : "chip"}]
    }
    if {[regexp {^u_[a-z]+_gate$|_clock_mux$} $unit]} {
        return clock_root
    }
    if {![string match "u_*" $unit] || [string match "*_reset_sync" $unit]} {
        return amb_core
    }
    return $unit
}

# Find the root gate of every clock gate
set gate_parent_of [dict create]
foreach gate [get_cells -hier -filter "ref_name =~ sg13g2_*lgcp*"] {
    set db_gate [sta::sta_to_db_inst $gate]
    set source [net_source [[$db_gate findITerm CLK] getNet]]
    while {[lindex $source 0] eq "mux"} {
        set mux [$block findInst [string map {[ \\[ ] \\]} [lindex $source 1]]]
        set source [net_source [[$mux findITerm A0] getNet]]
    }
    dict set gate_parent_of [get_full_name $gate] [expr {[lindex $source 0] eq "gate" ? [lindex $source 1] : ""}]
}

proc root_gate {name} {
    global gate_parent_of
    while {[dict get $gate_parent_of $name] ne ""} {
        set name [dict get $gate_parent_of $name]
    }
    return $name
}

# Sum routed length, extracted wire capacitance and wire switching power per group
set totals [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $net_length [$net getName]]} continue
    set length [dict get $net_length [$net getName]]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set cap [$sta_net wire_capacitance $scene max]

    # Take the activity of the driving pin
    set density 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set density [lindex [get_property $pin activity] 0]
            }
        }
    }
    set power [expr {0.5 * $cap * $supply * $supply * $density}]

    lassign [net_source $net] kind source
    switch $kind {
        root {set group "trunk $source"}
        gate {set group "tree [root_gate $source]"}
        mux {set group "mux $source"}
        default {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [plain_name [$iterm getInst]]
                }
            }
            set group "data [unit_of $driver]"
        }
    }
    foreach field {nets length cap power} value [list 1 $length $cap $power] {
        if {[dict exists $totals $group $field]} {
            set value [expr {[dict get $totals $group $field] + $value}]
        }
        dict set totals $group $field $value
    }
}

# Write length in mm, wire capacitance in pF and wire switching power in mW
set handle [open $out_dir/${run}_wires.txt w]
puts $handle [format "%-5s %-48s %6s %9s %9s %9s" kind group nets mm pf wire_mw]
foreach group [lsort [dict keys $totals]] {
    puts $handle [format "%-5s %-48s %6d %9.3f %9.3f %9.5f" {*}$group [dict get $totals $group nets] \
        [expr {[dict get $totals $group length] / 1000.0}] [expr {[dict get $totals $group cap] * 1e12}] \
        [expr {[dict get $totals $group power] * 1e3}]]
}
close $handle
puts [exec cat $out_dir/${run}_wires.txt]
