# Clock stage of amb_chip, after flow/eco_read.tcl and before the last hold
# and setup stages (flow/eco_mend.tcl): one corner (ECO_CORNERS), func mode,
# from ECO_FROM to ECO_TO.
#
# The fix stage (flow/eco_fix.tcl) trims the core clock's insertion and mends
# slow clock edges, but the stages after it move both again. In a trial of
# f2fdd9b on run release_18's routed database the receive stage's delay
# cells ahead of the northbound samplers took seven u_nb_merge flops to
# 3.520 ns of insertion (the limit is 3.5 ns), and a cmd_queue leaf whose
# buf_16 stood 243 um from one of its flops gave that flop 152.66 ps at the
# typical corner (sign-off's limit is 150 ps). This stage judges both again
# on the extracted wires of the last stage, as the checks do:
#   - at the slow corner, the trim of flow/clock_trim.tcl (3.40 ns at
#     maximum RC);
#   - at the typical corner on nominal RC, each register clock pin with an
#     edge over slew_limit ns: a buf_2, buf_4 or buf_8 driving it becomes a
#     buf_16, a buf_16 with loads more than 100 um away moves to the centre of
#     its loads' bounding box (in the first round only, where the move is
#     routed as a new cell), a buf_16 that still has loads more than 100 um
#     away in a later round gets a second buf_16 on its input net at the
#     centre of those loads, which it then drives, and any other driver but
#     a pad gets a buf_16 among the loads.
# The legalizer may put a moved buffer far from the centre of its loads: in
# run release_20 a cmd_queue leaf's buf_16 stood 128 um from that centre and
# 280 um from five of its flops, which saw 160.47 ps at the typical corner.
# Each round routes and extracts the edits and judges again, up to three
# rounds, so that the edits of the second round are judged too.
# The hold and setup stages that follow time every mode at each corner after
# these edits.
set eco_mode func
set eco_from $::env(ECO_FROM)
set timing_corners $::env(ECO_CORNERS)
if {[llength $timing_corners] != 1} {
    error "eco_clock.tcl takes one corner, not '$timing_corners'"
}
set eco_name clock_$timing_corners
source flow/eco_setup.tcl
source flow/clock_trim.tcl

# Edge at a register clock pin that this stage leaves, typical corner, in ns
set slew_limit 0.135

proc eco_clock_slew {limit} {
    global before
    worst_slack -max
    set block [ord::get_db_block]
    set nets {}
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set nets [$net getName] $net
    }
    set upsized 0
    set moved 0
    set buffered 0
    set cloned 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
        if {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
            replace_cell [get_cells [$inst getName]] sg13g2_buf_16
            puts "ECO clock: [$inst getName] on $name upsized to buf_16"
            incr upsized
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * [$block getDefUnits]} {
                set far 1
            }
        }
        if {[string match "sg13g2_IOPad*" $master]} {
            puts "ECO clock: $name left, driven by a pad"
            continue
        }
        if {$master eq "sg13g2_buf_16" && $far && $::eco_round == 1} {
            eco_centre_on_loads $inst $loads
            dict unset before [$inst getName]
            puts "ECO clock: [$inst getName] on $name moved to the centre of its [llength $loads] loads"
            incr moved
            continue
        }
        if {$master eq "sg13g2_buf_16" && $far} {
            set far_loads {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * [$block getDefUnits]} {
                    lappend far_loads $iterm
                }
            }
            set clone [eco_clone_driver $inst $far_loads ecoclone_${::eco_round}_$cloned]
            puts "ECO clock: $name after the move, [llength $far_loads] of its [llength $loads] loads more than 100 um away driven by [$clone getName], a second buf_16 on [[[$inst findITerm A] getNet] getName]"
            incr cloned
            continue
        }
        if {$master eq "sg13g2_buf_16"} {
            puts "ECO clock: $name left, a buf_16 with its loads close by"
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [eco_timer_pins $loads] \
            -location [pin_centre $loads] -buffer_name ecoclock_${::eco_round}_$buffered \
            -net_name ecoclock_${::eco_round}_$buffered
        puts "ECO clock: $name driven by a buf_16 among its loads"
        incr buffered
    }
    puts [format "ECO clock: worst register clock edge %.4f ns, %d nets over %.3f ns: %d upsized, %d moved, %d buffered, %d split" \
        $worst [dict size $nets] $limit $upsized $moved $buffered $cloned]
}

# Drive the iterms loads of inst's output by a new cell of inst's master, named
# name, on inst's input net, at the centre of the loads. Its output net is
# name_net: a net and a cell of one name share one entry of the SPEF name map,
# and sign-off then finds no parasitics on the net. The new cell and its
# nets are routed as a new cell's; inst's output net is routed again
# (::eco_extra_nets). Return the new cell.
proc eco_clone_driver {inst loads name} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$output getSigType]
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [pin_centre $loads] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    lappend ::eco_extra_nets [$output getName]
    return $clone
}

proc eco_clock_stage {} {
    if {$::timing_corners eq "typ"} {
        eco_clock_slew $::slew_limit
    } else {
        eco_trim_insertion $::insertion_trim 1
    }
}
eco_clock_stage
eco_close $before $eco_name $::env(ECO_TO) 3 eco_clock_stage
