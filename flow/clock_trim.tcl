# Procedures that trim the core clock's insertion and move a clock buffer,
# shared by the fix stage (flow/eco_fix.tcl) and the clock stage
# (flow/eco_clock.tcl). The limit is 3.5 ns from the ref_clk pad at the slow
# corner (Fling-AMB requirements, clock insertion); the stages time maximum
# RC, the insertion check nominal RC, which read 0.03 to 0.13 ns less on the
# same database.
#
# A late register's path may pass delay cells that the receive stage put
# ahead of the samplers of a receive domain (ecorx_*), which must see the
# core clock after the receive clock has captured the data. One of them may
# go where the register stays at receive_floor ns or more: the receive
# stage's capture clocks stood at 1.9 and 2.6 ns, and its targets 0.25 ns
# after them (runs release_18 and its trials), and make check-pass-latency
# judges the result.
set ::insertion_trim 3.40
set ::receive_floor 3.0
set ::insertion_steps {
    sg13g2_buf_4 {sg13g2_buf_16 0.06}
    sg13g2_buf_8 {sg13g2_buf_16 0.03}
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 0.25}
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 0.07}
}

# Return the latest rising arrival in ns at a pin of any of the clocks
proc eco_latest_arrival {pin clocks} {
    set latest ""
    foreach clock $clocks {
        set arrival [eco_clock_arrival $pin $clock]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

# In the clock stage (clock_stage 1) a buffer is upsized only behind a buf_8
# or buf_16 and receive delay cells may go; the fix stage keeps the rule of
# f2fdd9b, under which run release_19 was made to the read stage.
proc eco_trim_insertion {limit {clock_stage 0}} {
    worst_slack -max
    set clocks [concat core_clk [gate_clocks]]
    set pad [eco_clock_arrival [sta::get_port_pin [get_ports ref_clk]] core_clk]
    set late 0
    set worst 0.0
    set resize {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clocks]] {
        if {[string match "sg13g2_*lgcp_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [eco_latest_arrival $pin $clocks]
        if {$arrival eq ""} continue
        set excess [expr {$arrival - $pad - $limit}]
        if {$excess <= 0} continue
        incr late
        set worst [expr {max($worst, $excess + $limit)}]
        set iterm [sta::sta_to_db_pin $pin]
        set removed 0
        while {$excess > 0} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match "*clkroot_*" $name] || [string match "*clkfull_root*" $name]} break
            if {[string match "sg13g2_*lgcp_*" $master]} {
                set iterm [$inst findITerm CLK]
                set upper [[$iterm getNet] getFirstOutput]
                if {$upper eq "NULL" || [string match "*clkroot_gates*" [[$upper getInst] getName]]} break
                continue
            }
            if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} break
            set input [$inst findITerm A]
            if {[dict exists $resize $name]} {
                set excess [expr {$excess - [lindex [dict get $resize $name] 1]}]
            } elseif {$clock_stage && [string match "*ecorx_*" $name] && [string match "sg13g2_dlygate*" $master] && !$removed
                    && $arrival - $pad - 0.20 >= $::receive_floor} {
                dict set resize $name {remove 0.20}
                set excess [expr {$excess - 0.20}]
                set removed 1
            } elseif {[dict exists $::insertion_steps $master]
                    && (!$clock_stage || [string match "sg13g2_dlygate*" $master] || [eco_strong_driver $input])} {
                dict set resize $name [dict get $::insertion_steps $master]
                set excess [expr {$excess - [lindex [dict get $resize $name] 1]}]
            }
            set iterm $input
        }
    }
    set removals 0
    dict for {name step} $resize {
        if {[lindex $step 0] eq "remove"} {
            eco_remove_buffer [[ord::get_db_block] findInst $name]
            incr removals
        } else {
            replace_cell [get_cells $name] [lindex $step 0]
        }
    }
    puts "ECO: $late registers over $limit ns of insertion (worst [format %.3f $worst] ns), [expr {[dict size $resize] - $removals}] clock cells on their paths resized, $removals receive delay cells removed"
}

# Return whether the driver of an input iterm is a buf_8 or buf_16. A stronger
# cell loads its driver with more input capacitance: in a trial, buf_16s
# behind the receive stage's dlygate4sd1_1 chains took the latest registers
# from 3.582 to 3.619 ns.
proc eco_strong_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    return [expr {[[[[$net getFirstOutput] getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}}]
}

# Remove a buffer or delay cell: its loads go to its input net, which the next
# route takes up (::eco_extra_nets)
proc eco_remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    puts "ECO: [$inst getName] removed, [llength $loads] loads on [$input getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend ::eco_extra_nets [$input getName]
}


# Move an instance to the centre of the bounding box of the iterms loads. The
# caller removes it from its stage's snapshot, so that it is legalized and its
# nets are routed again as a new cell's.
proc eco_centre_on_loads {inst loads} {
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
