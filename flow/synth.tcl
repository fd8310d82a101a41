# Synthesis of amb_chip
yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $out_dir/reports
file mkdir $report_dir

set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macro_lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set libs [list $cell_lib $pad_lib $macro_lib]

# Keep pads and clock gates out of mapping; the gates come only from wrappers and clockgate.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Read kit cells, pads and SRAMs as black boxes
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL file list
set rtl_files {}
set list_file [open flow/rtl_files.f]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend rtl_files {*}[lsort [glob -nocomplain $line]]
}
close $list_file
if {[info exists ::env(RTL_EXTRA)]} {
    lappend rtl_files {*}$::env(RTL_EXTRA)
}
puts "RTL files: $rtl_files"

# Note each Liberty cell's area, for the report, and keep its RTL out of elaboration
set blackboxes {}
set cell_area [dict create]
foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
    foreach start $starts {
        regexp -start [lindex $start 0] {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text match name
        regexp -start [lindex $start 1] {area\s*:\s*([0-9.eE+-]+)} $text match area
        lappend blackboxes --blackboxed-module $name
        dict set cell_area $name $area
    }
}

read_slang -D SYNTHESIS --top amb_chip --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top amb_chip

# Run generic synthesis, keeping every module
synth -top amb_chip -run :fine
opt -purge
synth -top amb_chip -run fine:check

# Gate register banks of eight bits or more, except the registers on pin_clk
# in dram_io and on init_clk in dram_sched. Their unit gates sit below the
# half_clk and sched_clk branch gates, so a bank gate there made a third gating
# level, and those registers were the latest sinks of the core clock (3.69 and
# 3.50 ns against the 3.5 ns insertion limit). Leaving out every register on a
# unit's own gate cost 1,526 cells for no other late sink.
yosys {select -set unit_gated dram_io$*/w:pin_clk dram_sched$*/w:init_clk %u %co1:+[C] w:* %d}
yosys {clockgate -pos sg13g2_lgcp_1 GATE:CLK:GCLK -min_net_size 8 * @unit_gated %d}

# Map flops and logic
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map for delay with the area script, which closes timing better on this kit.
set abc_script $out_dir/abc_area.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
set ::env(TMPDIR) /tmp
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $abc_constraints -D 7270

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and write the netlist
tee -o $report_dir/synth_check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Report cells and area, with buffers apart
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
tee -q -o $report_dir/synth_stat_full.txt stat -top amb_chip {*}$lib_args

package require json
set summary [json::json2dict [tee -q -s result.string stat -json -top amb_chip]]
set totals [dict create]
foreach group {logic buffers macros pads} {
    dict set totals $group,cells 0
    dict set totals $group,area 0.0
}
dict for {type count} [dict get $summary design num_cells_by_type] {
    if {![dict exists $cell_area $type]} continue
    switch -glob $type {
        sg13g2_IOPad* { set group pads }
        RM_* { set group macros }
        sg13g2_buf_* { set group buffers }
        default { set group logic }
    }
    dict incr totals $group,cells $count
    dict set totals $group,area [expr {[dict get $totals $group,area] + $count * [dict get $cell_area $type]}]
}

set handle [open $report_dir/synth_stat.txt w]
puts $handle [format "%-24s %8s %12s" group cells area_um2]
foreach {group label} {logic "cells without buffers" buffers "buffers" macros "SRAM macros" pads "pads"} {
    puts $handle [format "%-24s %8d %12.0f" $label [dict get $totals $group,cells] [dict get $totals $group,area]]
}
close $handle
puts [exec cat $report_dir/synth_stat.txt]
