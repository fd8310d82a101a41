# Procedures of the functional ECO stage

# Return a key of a net's wire that changes when the net is routed again:
# its entries, shapes and a checksum of its encoded data
proc eco1_wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set entries [$wire length]
    set sum 0
    for {set index 0} {$index < $entries} {incr index} {
        set sum [expr {($sum * 31 + [$wire getData $index] + [$wire getOpcode $index]) % 2147483647}]
    }
    return [list $entries [$wire count] $sum]
}

# Return the start database's cells (name to master, x, y, orientation and
# status) or nets (name to wire key), as the apply step noted them
proc eco1_read_start {path} {
    if {![file exists $path]} {
        error "$path is missing: run the apply step first"
    }
    set start [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        dict set start [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $start
}

# Return the start cells that moved, changed orientation or status, or were
# resized; removed ones are left to the list of removed cells
proc eco1_moved {start_cells} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $place master x y orient status
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
            lappend moved $name
        }
    }
    return $moved
}

# Give every start cell that is still in its place its start status back,
# and name each one. The routing step of the ECO turned the FIRM register
# clock gate of config_regs into another status in place.
proc eco1_restore_status {start_cells} {
    set block [ord::get_db_block]
    dict for {name place} $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $place master x y orient status
        lassign [$inst getLocation] now_x now_y
        if {$now_x == $x && $now_y == $y && [$inst getPlacementStatus] ne $status} {
            puts "Status of $name back from [$inst getPlacementStatus] to $status"
            $inst setPlacementStatus $status
        }
    }
}

# Return the names of the signal nets whose wire differs from the start, new nets included
proc eco1_rerouted {start_wires} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_wires $name] || [lindex [dict get $start_wires $name] 0] ne [eco1_wire_key $net]} {
            lappend names $name
        }
    }
    return $names
}
