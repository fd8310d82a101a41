# Clock tree and post-tree timing repair of amb_chip
set timing_corners {slow fast}
source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/3_place.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep pads, clock gates and weak buffers out of the tree and of repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Return the fanout buffers below a net, depth first
proc fanout_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match "fanout*" [file tail [$inst getName]]]} continue
        lappend buffers [$inst getName]
        lappend buffers {*}[fanout_buffers [[$inst findITerm X] getNet]]
    }
    return $buffers
}

# Split loads {iterm x y} into clusters of at most 8, halving along the longer side
proc split_loads {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

# Return the timer's pins of a list of iterms
proc sta_pins {iterms} {
    return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# Drive the loads of a net from a tree of buffers, each at the centre of at most
# 8 loads, level by level, with one buf_16 beside the driver at the top
proc build_fanout_tree {driver prefix} {
    set level 0
    while {1} {
        set loads {}
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= 8} break
        set count 0
        foreach cluster [split_loads $loads] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
            insert_buffer -buffer_cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
                -load_pins [sta_pins [lmap load $cluster {lindex $load 0}]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_${level}_$count -net_name ${prefix}_${level}_$count
            incr count
        }
        puts "$prefix level $level: $count buffers"
        incr level
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta_pins [lsearch -all -inline -not \
        [lmap iterm [[$driver getNet] getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_root -net_name ${prefix}_root
}

set block [ord::get_db_block]

# Hold the clock multiplexers where placement put them, beside their pads.
# Left free, u_nb_clock_mux moved about 460 um into the core during this stage,
# and the longer pad net put the receive clock at its capture flops 0.15 ns
# after the flops that sample them, so northbound pass-through took a whole
# extra cycle.
foreach inst [$block getInsts] {
    if {[string match "*_clock_mux/*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Rebuild the reset nets and the BIST select as balanced trees. Placement repair
# strings buf_4 stages into chains up to seven deep, which missed recovery by 0.57 ns.
foreach name {u_core/func_rst_n u_core/core_rst_n u_core/bist_active} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reset net $name not found"
    }
    set driver [$net getFirstOutput]
    set buffers [fanout_buffers $net]
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }
    build_fanout_tree $driver tree_[file tail $name]
}
detailed_placement

# Return whether an instance is a clock gate
proc is_clock_gate {inst} {
    return [string match "sg13g2_*lgcp_1" [[$inst getMaster] getName]]
}

# Return the loads of a net as {iterm x y}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

# Return the clock gates whose clock pin is on a net
proc gates_on {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_clock_gate [$iterm getInst]]} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

# Return the gates below a list of gates, at any depth
proc gates_below {gates} {
    set found {}
    foreach gate $gates {
        set below [gates_on [[$gate findITerm GCLK] getNet]]
        lappend found {*}$below {*}[gates_below $below]
    }
    return $found
}

# Move an instance so that its centre lies at {x y} in dbu
proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

# Find the clock gates below the core clock's root net. A root gate has its
# clock pin on the ungated net from the ref_clk pad, and a gate below it is
# the second and last level.
set core_root_net [[[$block findInst u_pad_ref_clk] findITerm p2c] getNet]
set root_gates [gates_on $core_root_net]
set core_gates [concat $root_gates [gates_below $root_gates]]
set level_gates [dict create]
foreach gate $root_gates {
    foreach below [gates_on [[$gate findITerm GCLK] getNet]] {
        dict set level_gates [$below getName] 2
        foreach deeper [gates_below [list $below]] {
            dict set level_gates [$deeper getName] 3
        }
    }
}
set deep_gates [lsearch -all -inline [dict values $level_gates] 3]
puts "Core clock gates: [llength $root_gates] at the root, [llength [lsearch -all [dict values $level_gates] 2]] below them, [llength $deep_gates] on a third level"
puts "Root gates: [lsort [lmap gate $root_gates {$gate getName}]]"
if {[llength $deep_gates] > 0} {
    puts "WARNING: [llength $deep_gates] clock gates pass two gates below the root buffer"
}

# Place every other clock gate at the centre of the pins that it drives.
# The gates have only a weak size, so each must drive a short wire into the
# root of its own tree.
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || $inst in $root_gates} continue
    lassign [pin_centre [lmap load [net_loads [[$inst findITerm GCLK] getNet]] {lindex $load 0}]] x y
    place_centred $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# Return the orientation of the row whose bottom edge is at y. A cell held
# FIRM keeps the orientation that it is given, and detailed placement does not
# check it: in run release_7 eight root gates sat in rows of the other
# orientation, their supply rails across the rows' VDD and VSS (a short on
# Metal1, 136 supply pins cut off and 13 DRC rules broken around the root).
proc row_orient {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row starts at y = $y"
}

# Place the root gates in two columns either side of the core's centre, where
# the root buffer will stand, so that the full-rate trunk ends there. Gates
# with sinks to the west take the west column, and each column runs north to
# south in the order of its gates' sinks.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set columns {west {} east {}}
foreach gate $root_gates {
    lassign [pin_centre [lmap load [net_loads [[$gate findITerm GCLK] getNet]] {lindex $load 0}]] x y
    dict lappend columns [expr {[ord::microns_to_dbu $x] < $centre_x ? "west" : "east"}] [list $gate $y]
}
set column_x [dict create west [expr {$centre_x - 34000}] east [expr {$centre_x + 22000}]]
set centre_row [expr {($centre_y - [$core yMin]) / $row_height}]
dict for {side entries} $columns {
    set entries [lsort -real -decreasing -index 1 $entries]
    set row [expr {$centre_row + [llength $entries] / 2}]
    set x [dict get $column_x $side]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    foreach entry $entries {
        set gate [lindex $entry 0]
        set y [expr {[$core yMin] + $row * $row_height}]
        $gate setOrient [row_orient $block $y]
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        incr row -1
    }
}
detailed_placement

# Drive the 0.6 mm from the ref_clk pad to the core from one buffer at the
# core's edge. The pad alone gives a slow edge at the root buffer in the
# core's centre.
set pad [$block findInst u_pad_ref_clk]
set pad_box [$pad getBBox]
set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2000}]
insert_buffer -net [$core_root_net getName] -buffer_cell sg13g2_buf_16 \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name clkbuf_pad_core_ref_clk
set pad_buffer [[lindex [net_loads [[$pad findITerm p2c] getNet]] 0 0] getInst]
set trunk_net [[$pad_buffer findITerm X] getNet]

# Put the root buffer at the core's centre between the gate columns. It
# drives only buffers close by and one wire to the divider inverters and the
# scan multiplexers, so a buf_8 serves.
insert_buffer -net [$trunk_net getName] -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
    -buffer_name clkroot_core -net_name clkroot_core
set root_driver [[[lindex [net_loads [[$pad_buffer findITerm X] getNet]] 0 0] getInst] findITerm X]

# Split sinks {iterm x y} into clusters of at most 8 that span at most span
# um, halving along the longer side
proc split_sinks {loads span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 1 || ([llength $loads] <= 8 && max($width, $height) <= [ord::microns_to_dbu $span])} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] [split_sinks [lrange $sorted $half end] $span]]
}

# Group sinks {iterm x y} into clusters of at most 8 that span at most span um,
# merging the pair of clusters that gives the smallest span first
proc merge_sinks {loads span} {
    if {[llength $loads] > 128} {
        return [concat {*}[lmap half [split_loads $loads] {merge_sinks $half $span}]]
    }
    set limit [ord::microns_to_dbu $span]
    set clusters [lmap load $loads {list [list $load] [lindex $load 1] [lindex $load 2] [lindex $load 1] [lindex $load 2]}]
    while {1} {
        set best ""
        set best_span $limit
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex $clusters $i] members x0 y0 x1 y1
            for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
                lassign [lindex $clusters $j] other u0 v0 u1 v1
                if {[llength $members] + [llength $other] > 8} continue
                set merged [expr {max(max($x1, $u1) - min($x0, $u0), max($y1, $v1) - min($y0, $v0))}]
                if {$merged <= $best_span} {
                    set best [list $i $j]
                    set best_span $merged
                }
            }
        }
        if {$best eq ""} break
        lassign $best i j
        lassign [lindex $clusters $i] members x0 y0 x1 y1
        lassign [lindex $clusters $j] other u0 v0 u1 v1
        set clusters [lreplace $clusters $j $j]
        lset clusters $i [list [concat $members $other] [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
            [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    }
    return [lmap cluster $clusters {lindex $cluster 0}]
}

# Cluster sinks by halving or by merging, whichever needs fewer clusters
proc cluster_sinks {loads span} {
    set halved [split_sinks $loads $span]
    set merged [merge_sinks $loads $span]
    return [expr {[llength $merged] < [llength $halved] ? $merged : $halved}]
}

# Drive the loads of a clock net from buffers at the centres of clusters of at
# most 8 loads, level by level, until at most limit loads remain beside those
# in keep. Sinks further than reach um from the driver always get a buffer
# of their own cluster, since a long leaf wire gives a slow edge at their pins,
# and a leaf cluster spans at most 300 um for the same reason. A buf_4 drives
# each leaf cluster, a buf_8 each cluster of buffers.
proc build_clock_levels {driver prefix limit reach {keep {}}} {
    set level 0
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [ord::microns_to_dbu $reach]
    while {1} {
        set loads {}
        set far 0
        foreach load [net_loads [$driver getNet]] {
            if {[lindex $load 0] in $keep} continue
            lappend loads $load
            if {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) > $reach} {
                set far 1
            }
        }
        if {[llength $loads] + [llength $keep] <= $limit && ($level > 0 || !$far)} break
        if {[llength $loads] <= 1 && $level > 0} break
        set count 0
        set clusters [split_loads $loads]
        if {$level == 0} {
            set clusters [cluster_sinks $loads 300]
        }
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
            insert_buffer -buffer_cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
                -load_pins [sta_pins [lmap load $cluster {lindex $load 0}]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_${level}_$count -net_name ${prefix}_${level}_$count
            incr count
        }
        incr level
    }
    return $level
}

# Hang the root gates on buffers of at most 8 gates each beside the root buffer
set count 0
set gate_buffers {}
foreach cluster [split_loads [lmap gate $root_gates {
    set iterm [$gate findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
}]] {
    lassign [pin_centre [lmap load $cluster {lindex $load 0}]] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pins [lmap load $cluster {lindex $load 0}]] \
        -location [list $x $y] -buffer_name clkroot_gates_$count -net_name clkroot_gates_$count
    lappend gate_buffers [[[[[lindex $cluster 0 0] getNet] getFirstOutput] getInst] findITerm A]
    incr count
}

# Give the full-rate registers short branches of their own below one buffer
# beside the root buffer, so that the tree stage can delay them all with one
# chain of delay cells. The scan clock multiplexers of the receive and return
# domains and the inverters of the forwarded-clock dividers hang on the root
# buffer apart from them: the dividers must keep their early clock, since it
# sets where the forwarded clocks' edges fall against their data.
set full_rate {}
foreach load [net_loads [$root_driver getNet]] {
    set iterm [lindex $load 0]
    if {$iterm in $gate_buffers} continue
    if {[regexp {^sg13g2_(s?df|dl[lh])} [[[$iterm getInst] getMaster] getName]]} {
        lappend full_rate $iterm
    }
}
lassign [$root_driver getAvgXY] found x y
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pins $full_rate] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkfull_root -net_name clkfull_root
set full_root [[[[lindex $full_rate 0] getNet] getFirstOutput] getInst]
set levels [build_clock_levels [$full_root findITerm X] clkfull 8 100]
puts "Full-rate branches: [llength $full_rate] sinks, $levels levels below their own root"
build_clock_levels $root_driver clkside 8 100 [concat $gate_buffers [list [$full_root findITerm A]]]

# Return the capacitance in pF of the liberty pin of an iterm
proc pin_capacitance {iterm} {
    set master [[$iterm getInst] getMaster]
    return [get_property [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0] capacitance]
}

# Build the tree of each core clock gate for its own sinks with as few
# buffers as the fanout limit and the clock-pin slew allow. A gate below a
# root gate drives its sinks itself where they and their wire load it with
# 25 fF at most, which gave at most 0.12 ns of slew at the typical corner on
# the placed design, with room for routing below the 0.15 ns limit.
# Every other gate drives one buffer beside it: a buf_16 where that buffer
# drives more than 1 mm of wire to the rest of the branch, as a root gate's
# buffer does, and a buf_8 otherwise.
set direct_gates 0
foreach gate $core_gates {
    set prefix clkgate_[$gate getId]
    set gclk [$gate findITerm GCLK]
    set loads [net_loads [$gclk getNet]]
    if {[llength $loads] == 0} continue
    if {$gate ni $root_gates && [llength $loads] <= 8} {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set wire [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set load_cap [expr {1.5 * $wire * 1.448e-4}]
        foreach load $loads {
            set load_cap [expr {$load_cap + [pin_capacitance [lindex $load 0]]}]
        }
        if {$load_cap <= 0.025} {
            incr direct_gates
            continue
        }
    }
    build_clock_levels $gclk $prefix 8 100
    lassign [$gclk getAvgXY] found x y
    set wire 0
    set loads {}
    foreach load [net_loads [$gclk getNet]] {
        lappend loads [lindex $load 0]
        set wire [expr {$wire + abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
    }
    insert_buffer -buffer_cell [expr {$wire > [ord::microns_to_dbu 1000] ? "sg13g2_buf_16" : "sg13g2_buf_8"}] \
        -load_pins [sta_pins $loads] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_top -net_name ${prefix}_top
}
puts "Clock gates that drive their sinks without a buffer: $direct_gates"
detailed_placement

# Build the trees of the receive and return clocks behind their multiplexers.
# The tree builder takes only the nets listed, so every gated net below the
# multiplexers is listed too. The fanout limit of 8 binds the clock nets too,
# so leaves are clusters of at most 8 sinks.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            lappend loads {*}[tree_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set cts_nets {}
foreach iterm [tree_loads [$root_driver getNet]] {
    set inst [$iterm getInst]
    if {![string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    lappend cts_nets [$output getName]
    foreach gate [concat [gates_on $output] [gates_below [gates_on $output]]] {
        lappend cts_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
set cts_nets [lsort -unique $cts_nets]
puts "Receive and return clock nets for the tree builder: [llength $cts_nets]"
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -clk_nets [join $cts_nets] \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -no_insertion_delay -apply_ndr none

# Buffer each receive-domain clock gate that drives more than one tree root, right beside the gate
set cts_gates [lsearch -all -inline -not -regexp [lmap inst [$block getInsts] {
    expr {[is_clock_gate $inst] && $inst ni $core_gates ? $inst : ""}}] {^$}]
foreach inst $cts_gates {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] < 3} continue
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate_[$inst getId]
}

# Move each receive-domain clock gate that drives a single buffer right beside
# that buffer. The tree builder put the root buffer of a gated tree up to
# 100 um from its gate, and the weak gate took 0.38 ns to drive that wire.
set moved 0
foreach inst $cts_gates {
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap load [net_loads $net] {lindex $load 0}]
    if {[llength $loads] != 1} continue
    set load_inst [[lindex $loads 0] getInst]
    if {![string match "sg13g2_buf_*" [[$load_inst getMaster] getName]]} continue
    lassign [$load_inst getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    incr moved
}
puts "Moved $moved clock gates beside the buffer that each drives"

# Drive each forwarded clock's pad from a buf_16 beside its divider flop. The
# flop alone drove 0.27 pF of wire to the pad with a 1.7 ns edge, which put the
# clock 0.7 ns ahead of its data at the pin instead of about 3 ns, and missed
# the output hold of nb_tx_data by 0.20 ns at global route.
foreach port {sb_tx_clk nb_tx_clk dram_clk} {
    set c2p [[$block findInst u_pad_$port] findITerm c2p]
    lassign [[[[$c2p getNet] getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta_pins [list $c2p]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name fwdbuf_$port -net_name fwdbuf_$port
}
detailed_placement
check_row_orientation
write_db $flow_dir/4_1_cts.odb

# Time with propagated clocks from here on
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Name the core clock and the clocks generated on its gates' outputs
set core_clocks [concat core_clk [gate_clocks]]
puts "Core clocks: $core_clocks"

# Return the latest rising arrival in ns of a core clock at a clock pin
proc clock_arrival {pin {wanted "^"}} {
    worst_slack -max
    set latest {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {[v^]max (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
            if {$clock ni $::core_clocks || $edge ne $wanted} continue
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

# Return {earliest latest latest_pin} over the register pins below a clock net,
# or {} where the branch also reaches a sink that must not move (the receive
# domains behind their multiplexers, the macros). The falling-edge dividers of
# the forwarded clocks move with their branch. Record each maximal branch whose
# latest sink is early enough to lift in ::early_nets.
proc clock_branch {net} {
    global sink_arrival lift_below direct_below receive_sampling
    set low 1e9
    set high -1e9
    set probe ""
    set movable 1
    set branches {}
    set direct {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {[info exists sink_arrival($key)]} {
            set arrival $sink_arrival($key)
            if {$arrival eq "free"} continue
            if {$arrival eq ""} {
                set movable 0
                continue
            }
            if {$arrival < $direct_below && ![dict exists $receive_sampling $key]} {
                lappend direct [list $iterm $arrival $key]
            }
            set low [expr {min($low, $arrival)}]
            if {$arrival > $high} {
                set high $arrival
                set probe $key
            }
            continue
        }
        set outputs [lsearch -all -inline -not [lmap pin [$inst getITerms] \
            {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : ""}}] ""]
        if {[llength $outputs] != 1 || [[$inst getMaster] isBlock]} {
            set movable 0
            continue
        }
        set range [clock_branch [lindex $outputs 0]]
        if {$range eq ""} {
            set movable 0
            continue
        }
        lappend branches [list [lindex $outputs 0] {*}$range]
        # Delay a root gate's branch below the gate, where the delay cells stop
        # with the gate, not on the full-rate net above it
        if {$inst in $::root_gates} {
            set movable 0
        }
        set low [expr {min($low, [lindex $range 0])}]
        if {[lindex $range 1] > $high} {
            set high [lindex $range 1]
            set probe [lindex $range 2]
        }
    }
    if {$movable && $high > -1e9 && ($high < $lift_below || [llength $direct] == 0)} {
        # A branch with late sinks never moves as a whole, so its early
        # branches move on their own, such as the transmit registers beside
        # the gate of the SDRAM pins on half_clk
        if {$high >= $lift_below} {
            foreach branch $branches {
                lassign $branch branch_net branch_low branch_high branch_probe
                if {$branch_high < $lift_below && $branch_probe ne ""} {
                    lappend ::early_nets [list $branch_net $branch_probe]
                }
            }
        }
        return [list $low $high $probe]
    }
    # A branch with only falling-edge sinks moves with its parent
    if {$movable && $high == -1e9} {
        return [list $low $high ""]
    }
    # Registers far ahead of the target that hang directly on a net that keeps
    # its late loads, such as the phase flop beside the gates on the trunk
    if {[llength $direct] > 0} {
        set first [lindex [lsort -real -index 1 $direct] end]
        lappend ::early_nets [list $net [lindex $first 2] [lmap sink $direct {lindex $sink 0}]]
    }
    # Keep the early branches below a net that cannot move as a whole
    foreach branch $branches {
        lassign $branch branch_net branch_low branch_high branch_probe
        if {$branch_high < $lift_below && $branch_probe ne ""} {
            lappend ::early_nets [list $branch_net $branch_probe]
        }
    }
    return {}
}

# Return the clock pins of the core flops that take data from a receive clock
proc receive_sampling_pins {rx_clock} {
    worst_slack -max
    set names [lsort -unique [lmap path_end [find_timing_paths -from [get_clocks $rx_clock] \
        -to [get_clocks $::core_clocks] -path_delay max -group_path_count 1000 -endpoint_path_count 1] \
        {get_full_name [get_cells -of_objects [get_property $path_end endpoint]]}]]
    return [lsearch -all -inline -not [lmap name $names {get_pins -quiet $name/CLK}] ""]
}

# Delay the early branches of the core clock towards the gated ones. Registers
# behind two levels of weak clock gates see up to 1.5 ns more latency than the
# ungated ones and the gates that hang on the root. Lifted only to the median,
# the rest cost hold repair on the reset trees, whose delay cells then broke
# recovery at the falling-edge dividers (-1.29 ns). The latest sinks set the
# insertion anyway, so the early branches are lifted to the 80th percentile.
# Each lifted branch gets delay cells ahead of a buf_8 that keeps the edge at
# its registers sharp.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match "sg13g2_*lgcp_*" [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [clock_arrival $pin]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set sink_arrival($key) $arrival
    if {$arrival eq "" && [clock_arrival $pin v] ne ""} {
        set sink_arrival($key) free
    }
    set sink_pin($key) $pin
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set lift_target [expr {[lindex $arrivals [expr {[llength $arrivals] * 4 / 5}]] - 0.1}]
set lift_below [expr {$lift_target - 0.15}]
puts [format "Core clock latency %.3f to %.3f ns, median %.3f ns; lifting branches below %.3f ns to %.3f ns" \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]] $lift_below $lift_target]
# Registers that hang directly on a net with late loads are lifted on their own
# when they are more than 0.6 ns ahead of the target. The phase flop sat so on
# the trunk at 1.5 ns beside two gates, and hold repair put three delay cells on
# its fanout into gated registers, which cost 1.1 ns of setup at global route.
# The flops that sample the receive domains are placed in time below.
set direct_below [expr {$lift_target - 0.6}]
set receive_sampling [dict create]
foreach rx_clock {sb_rx_clk nb_rx_clk} {
    foreach pin [receive_sampling_pins $rx_clock] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set receive_sampling [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
}
set early_nets {}
clock_branch [[[$block findInst u_pad_ref_clk] findITerm p2c] getNet]
puts "[llength $early_nets] early branches"
set lift_count 0
array set cell_delay {sg13g2_buf_8 0.15 sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd2_1 0.55 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_4 0.12}
foreach branch $early_nets {
    lassign $branch net probe loads
    set name [$net getName]
    if {$loads eq ""} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    } else {
        # Registers on a net with late loads: the delay sits beside them
        set location [pin_centre $loads]
        puts "Lifting [llength $loads] early registers on $name: [lmap iterm $loads {[$iterm getInst] getName}]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pins $loads] -location $location \
        -buffer_name clkdly_${lift_count}_end -net_name clkdly_${lift_count}_end
    set head [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] getName]

    # Add the largest delay cell that fits on the driver's side. The first
    # branches are timed after each cell to learn the delays, the rest use them.
    set learning [expr {$lift_count < 4}]
    if {$learning} {
        estimate_parasitics -placement
        set reached [clock_arrival $sink_pin($probe)]
    } else {
        set reached [expr {$sink_arrival($probe) + $cell_delay(sg13g2_buf_8)}]
    }
    set start $reached
    if {$reached eq ""} {
        error "no core_clk arrival at $probe after buffering $name"
    }
    if {$lift_count == 0} {
        set cell_delay(sg13g2_buf_8) [expr {$reached - $sink_arrival($probe)}]
    }
    for {set stage 0} {$stage < 8} {incr stage} {
        set missing [expr {$lift_target - $reached}]
        set cell ""
        foreach candidate {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4} {
            if {$cell_delay($candidate) <= $missing + 0.05} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} break
        insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -location $location \
            -buffer_name clkdly_${lift_count}_$stage -net_name clkdly_${lift_count}_$stage
        set head [[[[[$block findInst $head] findITerm A] getNet] getFirstOutput] getInst]
        set head [$head getName]
        if {$learning} {
            estimate_parasitics -placement
            set arrival [clock_arrival $sink_pin($probe)]
            set cell_delay($cell) [expr {max(0.05, $arrival - $reached)}]
            set reached $arrival
        } else {
            set reached [expr {$reached + $cell_delay($cell)}]
        }
    }
    puts [format "Lifted %s from %.3f to %.3f ns%s" $name $start $reached [expr {$learning ? "" : " (estimate)"}]]
    incr lift_count
}

# Delay the core clock at the flops that sample the receive domains, the FIFO
# pointer synchronizers above all, until it comes after the receive clock at
# the capture flops. Hung on the trunk, they were clocked 0.8 ns before the
# capture flops, so a UI could reach them one core cycle late, which put
# northbound pass-through at 10.05 cycles. The target counts from the clock
# ports at placement; after routing, at the slow corner, the receive clocks
# reached their capture flops 2.4 ns after their ports, and a target of 2.4 ns
# put these flops 0.04 ns before them (run release_3). The target keeps
# 0.35 ns of margin over that for routing.
set receive_target 2.75
set receive_loads [dict create]
foreach rx_clock {sb_rx_clk nb_rx_clk} {
    foreach pin [receive_sampling_pins $rx_clock] {
        set arrival [clock_arrival $pin]
        if {$arrival eq "" || $arrival >= $receive_target} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend receive_loads [[$iterm getNet] getName] [list $iterm $arrival]
    }
}
set receive_count 0
dict for {name loads} $receive_loads {
    set loads [lsort -unique -index 0 $loads]
    set earliest [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pins [lmap load $loads {lindex $load 0}]] -location $location \
        -buffer_name clkrx_${receive_count}_end -net_name clkrx_${receive_count}_end
    set reached [expr {$earliest + $cell_delay(sg13g2_buf_8)}]
    set first_load [lindex $loads 0 0]
    set head [[[[$first_load getNet] getFirstOutput] getInst] getName]
    for {set stage 0} {$stage < 8} {incr stage} {
        set cell ""
        foreach candidate {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4} {
            if {$cell_delay($candidate) <= $receive_target - $reached + 0.05} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} break
        insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -location $location \
            -buffer_name clkrx_${receive_count}_$stage -net_name clkrx_${receive_count}_$stage
        set head [[[[[$block findInst $head] findITerm A] getNet] getFirstOutput] getInst]
        set head [$head getName]
        set reached [expr {$reached + $cell_delay($cell)}]
    }
    puts [format "Delayed %d receive-sampling flops on %s from %.3f ns to about %.3f ns" [llength $loads] $name $earliest $reached]
    incr receive_count
}
estimate_parasitics -placement
foreach rx_clock {sb_rx_clk nb_rx_clk} {
    set earliest ""
    foreach pin [receive_sampling_pins $rx_clock] {
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    puts [format "Earliest core clock at the flops that sample %s: %.3f ns" $rx_clock $earliest]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
report_corners $flow_dir/reports/cts_tree.txt

# Repair setup, then hold with a margin at the fast corner.
# The dram_dq read window cannot be met with the board model of the sign-off
# limits, and the outputs timed against the forwarded clocks read too
# pessimistic with both corners loaded; left in, both took every pass of the
# repair and left register paths at -0.73 ns. They are judged one corner at a
# time in the report step.
set forwarded_outputs [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
set_false_path -setup -from [get_ports dram_dq*]
set_false_path -setup -to $forwarded_outputs
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose

# Leave the outputs timed against the forwarded clocks out of hold repair. With
# both corners loaded, a forwarded clock gets the slow latency up to its divider
# at the fast corner too, so the session sees hold misses there that a timer with
# one corner does not. These ports are judged one corner at a time.
set forwarded_outputs [get_ports {sb_tx_data* nb_tx_data* dram_cke dram_cs_n* dram_ras_n dram_cas_n dram_we_n dram_ba* dram_addr* dram_dqm dram_dq*}]
set_false_path -hold -to $forwarded_outputs
# The clocks generated on the core clock's gates (half_clk) get the same mixed
# latency: the session saw hold at -0.61 ns into the transmit registers where
# the fast corner alone reads +0.41 ns, and the delay cells that repair put
# there broke setup by 0.92 ns. Their paths get hold repair in a session with
# the fast corner alone (flow/cts_test.tcl).
set gated_clocks [get_clocks [gate_clocks]]
set_false_path -hold -to $gated_clocks
set_false_path -hold -from $gated_clocks

# Repair hold with the small delay cells only. The largest one adds 0.7 to 1.1 ns
# at the slow corner and broke setup on paths that share a hold-critical stage.
set_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 20 -verbose
repair_timing -setup -repair_tns 100 -max_passes 5 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 20 -verbose
unset_path_exceptions -hold -to $forwarded_outputs
unset_path_exceptions -hold -to $gated_clocks
unset_path_exceptions -hold -from $gated_clocks
unset_path_exceptions -setup -from [get_ports dram_dq*]
unset_path_exceptions -setup -to $forwarded_outputs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing after repair, each corner
estimate_parasitics -placement
report_corners $flow_dir/reports/cts_summary.txt

# Check constraints, macros and supplies
check_constraints $flow_dir/reports/cts_check_setup.txt
check_macros
check_supplies

# Hold in scan shift and in BIST is repaired in sessions of their own, flow/cts_test.tcl
write_db $flow_dir/4_2_cts_func.odb
