# Session set-up of the ECO stages
# The stage sets eco_mode, eco_from (a database under FLOW_DIR, extracted by
# flow/extract.tcl or by the stage that wrote it), eco_name and
# timing_corners before sourcing this file.
source flow/setup.tcl
source flow/checks.tcl
source flow/eco_route.tcl
read_db $flow_dir/$eco_from.odb
set block [ord::get_db_block]

# Constrain the mode on the built tree
set ::clock_tree_built 1
# A stage that sets eco_read_edge times the read ports with the SDRAM's own
# edge of that many ns (flow/read_edge.tcl) in place of the board driver
if {[info exists eco_read_edge]} {
    source flow/read_edge.tcl
    read_edge_sdc constraints/$eco_mode.sdc
} else {
    read_constraints constraints/$eco_mode.sdc
}
set_propagated_clock [all_clocks]

# Set up the incremental routes and the cells that repair may use
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layers adjustment} {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15} {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1}

# Time the slow corner at maximum RC and the fast corner at minimum RC, as
# sign-off does
eco_read_spefs $eco_from
if {[info exists eco_read_edge]} {
    apply_read_edge $eco_read_edge
}
report_corners $flow_dir/reports/eco_${eco_name}_before.txt

# Note each cell and its master, then open the routes for the edits.
# Without -allow_congestion the half_clk hold stage of run release_6 repaired
# for 20 minutes (GRT-0304 on a net whose guides missed a pin) and its
# incremental route stopped on congestion (GRT-0116); with it the same stage
# on a copy of that database took a minute and routed clean. Detailed
# routing still fails a stage on any violation (eco_route_changed).
set before [eco_snapshot]
remove_fillers
global_route -start_incremental -allow_congestion
