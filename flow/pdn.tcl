# Power grid of amb_chip
source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/2_1_floorplan.odb

# Connect cell, macro and pad supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring, VSS inside VDD. The two rings are 10 um wide and run side by
# side along the whole core, so their gap keeps TopMetal2's 5 um beside a line wider
# than 5 um over a run of more than 50 um (TM2.bR).
set ring_offset 8.0
set ring_width 10.0
set ring_spacing 5.0
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset

# Add cell rails and the top-metal mesh
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross each macro's vertical Metal4 supply pins with Metal5 straps.
# The 20 um pitch puts straps of both nets over the VDD! and the VDDARRAY! pin sections.
define_pdn_grid -name macro_grid -macro -cells $macro_master -grid_over_boundary \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 4.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

# Strap each core supply pad to its ring on both top metals. A pad meets its strap
# on its own rail (VDD on TopMetal2, VSS on TopMetal1, under the other net's rail),
# and the other layer starts just outside the pad. On the ring's own layer each strap
# stops 5 um short of the outer ring and reaches its ring by vias from the other layer.
# pdngen treats a strap that ends on the ring's layer as an obstruction and cuts
# the ring open around it, which left four of the five VDD pads unconnected.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [[$block getDieArea] xMax]
set core [$block getCoreArea]
proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { set net VDD }
        sg13g2_IOPadVss { set net VSS }
        default continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < 0.2 * $die} {
        set side south
    } elseif {[$box yMin] > 0.8 * $die} {
        set side north
    } elseif {[$box xMax] < 0.2 * $die} {
        set side west
    } else {
        set side east
    }
    set ring_layer [expr {$side in {south north} ? "TopMetal2" : "TopMetal1"}]

    # Split each strap across the pad into three 18 um straps, since top metal wider
    # than 30 um needs slits (Slt.c). The gaps of about 6 um keep TM2.bR's 5 um.
    set span [expr {$side in {south north} ? [$box getDX] : [$box getDY]}]
    set width [microns 18.0]
    set starts [list [microns 7.5] [expr {($span - $width) / 2}] [expr {$span - [microns 7.5] - $width}]]

    # Distances from the core's edge: the inner (VSS) ring's inner edge, the outer
    # (VDD) ring's inner edge, and the ring-layer strap's end 5 um outside the outer ring
    set inner_edge $ring_offset
    set outer_edge [expr {$ring_offset + $ring_width + $ring_spacing}]
    set strap_end [expr {$outer_edge + $ring_width + 5.0}]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach layer {TopMetal1 TopMetal2} {
        if {$net eq "VDD"} {
            set into_pad [expr {$layer eq "TopMetal2" ? 38.5 : -2.0}]
            set to_core [expr {$layer eq $ring_layer ? $strap_end : $outer_edge}]
        } else {
            set into_pad [expr {$layer eq "TopMetal1" ? 20.0 : -2.0}]
            set to_core [expr {$layer eq $ring_layer ? $strap_end : $inner_edge}]
        }
        set into_pad [microns $into_pad]
        set to_core [microns $to_core]
        foreach start $starts {
            set low [expr {($side in {south north} ? [$box xMin] : [$box yMin]) + $start}]
            set high [expr {$low + $width}]
            switch $side {
                south {
                    set rect [list $low [expr {[$box yMax] - $into_pad}] $high [expr {[$core yMin] - $to_core}]]
                }
                north {
                    set rect [list $low [expr {[$core yMax] + $to_core}] $high [expr {[$box yMin] + $into_pad}]]
                }
                west {
                    set rect [list [expr {[$box xMax] - $into_pad}] $low [expr {[$core xMin] - $to_core}] $high]
                }
                east {
                    set rect [list [expr {[$core xMax] + $to_core}] $low [expr {[$box xMin] + $into_pad}] $high]
                }
            }
            if {$side in {south north}} {
                set inside [expr {$low > [$core xMin] && $high < [$core xMax]}]
            } else {
                set inside [expr {$low > [$core yMin] && $high < [$core yMax]}]
            }
            if {!$inside} {
                error "[$inst getName] lies beyond the core's span, so its strap misses the ring"
            }
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$rect STRIPE
        }
    }
    puts "Strapped [$inst getName] to the $net ring on the $side side"
}

# Connect the pad straps to each other and to the ring
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}

pdngen

# Remove the TopVia2 arrays that pdngen puts on the bond pads and supply pad cells.
# On a bond pad they lie under the opening (Pad.kR), and on a pad cell they land
# among its own TopVia2 cuts (TV2.a, TV2.b). Both cells join their top metals themselves.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {bondpad_70x70 sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set pad [$inst getBBox]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox xMax] > [$pad xMin] && [$sbox xMin] < [$pad xMax]
                    && [$sbox yMax] > [$pad yMin] && [$sbox yMin] < [$pad yMax]} {
                    odb::dbSBox_destroy $sbox
                }
            }
        }
    }
}

# Check supplies, macros and constraints
check_supplies
check_macros
read_constraints constraints/func.sdc
check_constraints $flow_dir/reports/pdn_check_setup.txt

# Fail on any grid shape or supply pin that the pads do not reach
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

write_db $flow_dir/2_floorplan.odb
