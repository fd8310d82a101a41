# Antenna diodes at the SRAM macros
#
# check_antennas sees a macro through its abstract only, not the metal and
# the gates inside it, and an SRAM's own wire takes up to 41% of the kit's
# antenna ratio limit. A net into a macro can so break the kit's antenna rule
# in the GDS while check_antennas passes it, and repair_antennas leaves such
# nets even with a large ratio margin. Each macro input therefore gets a diode
# of its own beside it, in the first row outside the macro's halo, and so does
# each gate that a macro output drives, since the macro's driver joins that
# gate only through the metal on which the router reaches the macro's pin.
# A route that moves does not move these diodes' protection to other nets.

# How far from its pin, in um, a diode still counts as that pin's. The rows
# start 40 um from a macro's edge, the legalizer moved cells up to 62 um when it
# placed the diodes after the clock tree, and pins that share a net take the
# diodes nearest them in turn.
set ::macro_diode_reach_macro 300.0
set ::macro_diode_reach_gate 50.0

# Return the centre of an iterm's pins in DBU
proc macro_diode_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Claim the nearest diode on the iterm's net within reach (um) of the iterm
# that no other pin has claimed in this pass; return 1 when there is one.
# Each pin so keeps a diode of its own, also where pins share a net.
proc macro_diode_claim {iterm reach} {
    lassign [macro_diode_pin_centre $iterm] x y
    set best ""
    set best_distance [expr {[ord::microns_to_dbu $reach] + 1}]
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set name [$inst getName]
        if {[dict exists $::macro_diode_claimed $name]} continue
        lassign [$inst getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance || ($distance == $best_distance && [string compare $name $best] < 0)} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return 0
    }
    dict set ::macro_diode_claimed $best 1
    return 1
}

# Place a diode named NAME on the iterm's net at (x, y) in DBU, unplaced on the
# grid; detailed_placement legalizes it
proc macro_diode_add {iterm name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    return $diode
}

# Give every macro input, and every gate that a macro output drives, a diode
# beside it where no unclaimed one lies within reach. New diodes are named PREFIX_N.
# Return the number of diodes added.
proc macro_diodes {prefix} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu 40.0]
    set row [ord::microns_to_dbu 3.78]
    set half_width [ord::microns_to_dbu 0.72]
    set ::macro_diode_claimed {}
    set count 0
    set inputs 0
    set gates 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    foreach entry [lsort -index 0 $macros] {
        set macro [lindex $entry 1]
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} {
                incr inputs
                if {[macro_diode_claim $iterm $::macro_diode_reach_macro]} continue
                # Beside the pin, in the first row outside the halo on the pin's edge
                lassign [macro_diode_pin_centre $iterm] x y
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set y [expr {[$box yMin] - $halo - $row}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
                set diode [macro_diode_add $iterm ${prefix}_$count [expr {$x - $half_width}] $y]
                dict set ::macro_diode_claimed [$diode getName] 1
                incr count
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
                    if {[[$inst getMaster] getType] eq "BLOCK"} continue
                    incr gates
                    if {[macro_diode_claim $load $::macro_diode_reach_gate]} continue
                    lassign [$inst getLocation] x y
                    set diode [macro_diode_add $load ${prefix}_$count $x $y]
                    dict set ::macro_diode_claimed [$diode getName] 1
                    incr count
                }
            }
        }
    }
    puts "Macro diodes: $inputs macro inputs and $gates gates on macro outputs, $count diodes added"
    return $count
}
