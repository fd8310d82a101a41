# Libraries and settings shared by every OpenROAD stage
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Write results under FLOW_DIR, so that a copy of the flow can run beside the main one
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set utilization 0.53

# Read physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$macro_master.lef

# Read timing views at the slow corner, and at the fast corner too where a stage
# sets timing_corners to "slow fast" for hold repair, or to typ where a stage
# judges the clock slew as sign-off does. The macros' fast view is at -55 C.
if {![info exists timing_corners]} {
    set timing_corners slow
}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    lassign [dict get $corner_views $corner] cells pads macro
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $platform/lib/$cells.lib
    read_liberty {*}$corner_option $platform/lib/$pads.lib
    read_liberty {*}$corner_option $sram_dir/lib/${macro_master}_$macro.lib
}
