# Scan chain stitching
set block [ord::get_db_block]
set db [ord::get_db]

# Return the driving pin of a net, or NULL for a net driven by a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace a clock pin back through gates, buffers and inverters to the clock
# multiplexer or pad that starts its domain, and note its edge
proc clock_domain {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_* {
                set net [[$inst findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
            default { return [list [$inst getName] $inverted] }
        }
    }
}

# Find the pad-side ends of the lane pins
proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        error "no pad $pad"
    }
    return [[$inst findITerm $pin] getNet]
}

# Find the tie-high net for the lockup latches' reset
set high_net NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set high_net [[$inst findITerm L_HI] getNet]
        break
    }
}
if {$high_net eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_tie_high]
    set high_net [odb::dbNet_create $block scan_tie_high]
    [$tie findITerm L_HI] connect $high_net
}

# Collect the scan flops with their domain, edge and place
set core_domain u_pad_ref_clk
set flops {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} continue
    lassign [clock_domain [$inst findITerm CLK]] domain inverted
    lassign [$inst getLocation] x y
    set name [$inst getName]
    dict set flop_domain $name $domain
    dict set flop_inverted $name $inverted
    dict set flop_x $name $x
    dict set flop_y $name $y
    lappend flops $name
}
set total [llength $flops]
puts "Scan stitching: $total scan flops"
foreach name $flops {
    dict incr domain_count "[dict get $flop_domain $name] [expr {[dict get $flop_inverted $name] ? {falling} : {rising}}]"
}
dict for {domain count} $domain_count {
    puts "  domain $domain: $count flops"
}

# Keep each synchronizer's first stage directly ahead of its second stage
set second_stage {}
foreach name $flops {
    set q_net [[[$block findInst $name] findITerm Q] getNet]
    set q_name [$q_net getName]
    if {![string match "*/meta*" $q_name] && ![string match "*_reset_sync/stage" $q_name]} continue
    set next {}
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match "sg13g2_sdfrbpq_*" [[[$iterm getInst] getMaster] getName]]} {
            lappend next [[$iterm getInst] getName]
        }
    }
    if {[llength $next] != 1} {
        error "synchronizer stage $name feeds [llength $next] flops"
    }
    dict set second_stage $name [lindex $next 0]
}
set followers [dict values $second_stage]
puts "  [dict size $second_stage] synchronizer stages kept in pairs"

# Rank domains in chain order after each chain's receive-domain head.
# Falling-edge flops come first: each takes the bit of the rising-edge flop
# ahead of it half a cycle later, so it adds no shift cycle (the flush bench
# allows for that), and placed early they cost the fewest captured bits. The
# core domain ends each chain at its lane's output register.
proc domain_rank {name} {
    global flop_domain flop_inverted core_domain
    set domain [dict get $flop_domain $name]
    if {[dict get $flop_inverted $name]} {
        return 0
    }
    switch -glob $domain {
        *sb_clock_mux* - *nb_clock_mux* { return 1 }
        *return_clock_mux* { return 2 }
        *rbuf_clock_mux* { return 3 }
        u_pad_ref_clk { return 5 }
        default { return 4 }
    }
}

# Chains 0 to 3 run on the west lanes, 4 to 7 on the east lanes
set chains {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend chains [list u_pad_sb_rx_data_$lane u_pad_nb_tx_data_$lane west]
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend chains [list u_pad_nb_rx_data_$lane u_pad_sb_tx_data_$lane east]
}

# End each chain on the output register that drives its scan-out pad, so that
# the lane needs no multiplexer
set tails {}
foreach chain $chains {
    lassign $chain in_pad out_pad side
    set driver [net_driver [pad_net $out_pad c2p]]
    set tail [[$driver getInst] getName]
    if {![dict exists $flop_domain $tail] || [domain_rank $tail] != 5} {
        error "$out_pad is not driven by a rising-edge core flop"
    }
    lappend tails $tail
}

# Each chain starts on a flop of its lane's own receive domain, nearest to the
# lane's input pad, so that the scan-in reaches a flop of the clock that the
# lane's input delay counts from. Synchronizer stages do not start a chain.
proc receive_side {name} {
    global flop_domain flop_inverted
    if {[dict get $flop_inverted $name]} {
        return ""
    }
    switch -glob [dict get $flop_domain $name] {
        *sb_clock_mux* { return west }
        *nb_clock_mux* { return east }
    }
    return ""
}
set heads {}
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    lassign $chain in_pad out_pad side
    lassign [[[ord::get_db_block] findInst $in_pad] getLocation] pad_x pad_y
    set best ""
    set best_distance 0
    foreach name $flops {
        if {[receive_side $name] ne $side || $name in $heads || $name in $tails} continue
        if {[dict exists $second_stage $name] || $name in $followers} continue
        set distance [expr {abs([dict get $flop_x $name] - $pad_x) + abs([dict get $flop_y $name] - $pad_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no $side receive-domain flop left to start chain $index"
    }
    lappend heads $best
}

# Split the other flops between the sides, receive domains by their lanes and
# the rest by x
set units {}
foreach name $flops {
    if {$name in $followers || $name in $tails || $name in $heads} continue
    set members [list $name]
    if {[dict exists $second_stage $name]} {
        lappend members [dict get $second_stage $name]
    }
    lappend units [list [dict get $flop_x $name] $members]
}
set units [lsort -real -index 0 $units]
set west_units {}
set east_units {}
set west_count 8
set east_count 8
set free_units {}
foreach unit $units {
    set name [lindex $unit 1 0]
    switch -glob [dict get $flop_domain $name] {
        *sb_clock_mux* {
            lappend west_units $unit
            incr west_count [llength [lindex $unit 1]]
        }
        *nb_clock_mux* {
            lappend east_units $unit
            incr east_count [llength [lindex $unit 1]]
        }
        default { lappend free_units $unit }
    }
}
set west_target [expr {$total / 2}]
foreach unit $free_units {
    if {$west_count < $west_target} {
        lappend west_units $unit
        incr west_count [llength [lindex $unit 1]]
    } else {
        lappend east_units $unit
        incr east_count [llength [lindex $unit 1]]
    }
}

# Order each side by domain, then in horizontal strips that alternate direction
set strip [expr {50 * [$block getDefUnits]}]
proc unit_key {unit} {
    global flop_x flop_y strip
    set name [lindex $unit 1 0]
    set row [expr {[dict get $flop_y $name] / $strip}]
    set x [dict get $flop_x $name]
    return [list [domain_rank $name] $row [expr {$row % 2 ? -$x : $x}]]
}
proc order_units {units} {
    set keyed {}
    foreach unit $units {
        lappend keyed [list {*}[unit_key $unit] $unit]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach item $keyed {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Cut each side into four chains of equal length, heads and tails included
set chain_flops {}
foreach side {west east} first {0 4} {
    set side_units [order_units [set ${side}_units]]
    set side_count [set ${side}_count]
    set index $first
    set members [list [lindex $heads $index]]
    set done 0
    foreach unit $side_units {
        lappend members {*}[lindex $unit 1]
        set limit [expr {round(double($side_count) * ($index - $first + 1) / 4)}]
        if {$index < $first + 3 && $done + [llength $members] + 1 >= $limit} {
            lappend members [lindex $tails $index]
            dict set chain_flops $index $members
            incr done [llength $members]
            incr index
            set members [list [lindex $heads $index]]
        }
    }
    lappend members [lindex $tails $index]
    dict set chain_flops $index $members
}

# Connect each chain from its scan-in to its tail, with a lockup latch where
# the domain changes. The latch opens while the launching clock is low, which
# gives the next domain half a period of hold margin.
set latch_master [$db findMaster sg13g2_dllrq_1]
set latch_count 0
set report [open $flow_dir/reports/scan_chains.txt w]
set order [open $flow_dir/reports/scan_order.txt w]
set lengths {}
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    lassign $chain in_pad out_pad side
    set in_port [[lindex [[pad_net $in_pad pad] getBTerms] 0] getName]
    set out_port [[lindex [[pad_net $out_pad pad] getBTerms] 0] getName]
    set source_net [pad_net $in_pad p2c]
    set previous ""
    set latches 0
    set falling 0
    set position 0
    foreach name [dict get $chain_flops $index] {
        set inst [$block findInst $name]
        if {$previous ne ""} {
            set previous_inst [$block findInst $previous]
            set change [expr {[dict get $flop_domain $previous] ne [dict get $flop_domain $name]}]
            # A falling-edge flop after a rising-edge one takes its bit half a
            # cycle later and needs no latch; a rising-edge flop of another
            # domain after a rising-edge one gets a lockup latch
            if {$change && ![dict get $flop_inverted $previous] && ![dict get $flop_inverted $name]} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$latches]
                set latch_net [odb::dbNet_create $block scan_lockup_${index}_${latches}_q]
                [$latch findITerm D] connect $source_net
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect $high_net
                [$latch findITerm Q] connect $latch_net
                lassign [$previous_inst getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                $latch setPlacementStatus PLACED
                set source_net $latch_net
                incr latches
            }
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $source_net
        puts $order "$index $position $name [expr {[dict get $flop_inverted $name] ? {falling} : {rising}}]"
        incr falling [dict get $flop_inverted $name]
        incr position
        set source_net [[$inst findITerm Q] getNet]
        set previous $name
    }
    incr latch_count $latches
    lappend lengths $position
    puts $report "chain $index $in_port $out_port $position $latches $falling"
    puts "  chain $index: $in_port to $out_port, $position flops, $latches lockup latches"
}
close $report
close $order
global_connect

# Fail on any scan flop left outside the chains
set unstitched 0
foreach name $flops {
    set driver [net_driver [[[$block findInst $name] findITerm SCD] getNet]]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
        incr unstitched
    }
}
if {$unstitched > 0 || [tcl::mathop::+ {*}$lengths] != $total} {
    error "$unstitched scan flops are left out of the chains"
}
puts "Scan stitching: 8 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latch_count lockup latches"
