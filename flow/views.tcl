# Hand-off views of amb_chip

# Each session runs one step (VIEWS_STEP abstract, spef, liberty or sdc) with
# one corner's libraries and at most one mode's constraints. Extraction
# changes the database in memory, so the SPEF is written in a session of its
# own and read back by the timing model's session.
set_thread_count 4
source flow/checks.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set step $::env(VIEWS_STEP)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow_1p08V_125C"}]

read_db $flow_dir/6_final.odb

# Libraries of one corner: cells, pads and macros
# The macros have no -40 C view, so the fast corner takes their -55 C one.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells pads macro
read_liberty $platform/lib/$cells.lib
read_liberty $io_lib_dir/$pads.lib
read_liberty $sram_lib_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$macro.lib

switch $step {
    abstract {
        # Write the abstract and both netlists
        write_abstract_lef $views_dir/amb_chip.lef
        write_verilog $views_dir/amb_chip.v
        write_verilog -include_pwr_gnd $views_dir/amb_chip_pg.v
        puts "Wrote $views_dir/amb_chip.lef, amb_chip.v and amb_chip_pg.v"
    }
    spef {
        # Restore the technology LEF's resistance per cut. The flow's stages
        # source setRC.tcl, whose 2 ohm estimate on Via1 to Via4 stays in the
        # database, while sign-off extracts with the LEF's values.
        set tech [ord::get_db_tech]
        foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
            [$tech findLayer $layer] setResistance $ohms
        }

        # Extract at nominal RC and scale the capacitance to the corner
        # The rule file holds one nominal model, so maximum and minimum RC are
        # the nominal capacitance times 1.12 and 0.88, as sign-off takes them.
        set cap_factor [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
        write_spef $views_dir/amb_chip_$corner.spef

        # Mark the bidirectional ports B, which write_spef lists as inputs
        set spef_file [open $views_dir/amb_chip_$corner.spef]
        set spef [read $spef_file]
        close $spef_file
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getIoType] eq "INOUT"} {
                set spef [string map [list "\n[$bterm getName] I\n" "\n[$bterm getName] B\n"] $spef]
            }
        }
        set spef_file [open $views_dir/amb_chip_$corner.spef w]
        puts -nonewline $spef_file $spef
        close $spef_file
        puts "Wrote $views_dir/amb_chip_$corner.spef with capacitance x $cap_factor"
    }
    liberty {
        # Time the functional mode on the corner's SPEF, with the board driver's
        # transition in place of the driver
        set board_transition_corner $corner
        read_constraints constraints/func.sdc

        # Model the forwarded clocks as outputs clocked by the falling edge of core_clk.
        # A clock generated on an output port becomes an arc from the port to itself,
        # and write_timing_model fills the transition that the port never makes on
        # each edge with an unset value (an INF delay, or 0 less the edge time).
        delete_generated_clock [get_clocks {sb_tx_clk nb_tx_clk dram_clk}]
        set_propagated_clock [all_clocks]
        read_spef $views_dir/amb_chip_$corner.spef
        report_parasitic_annotation
        write_timing_model -library_name amb_chip_$corner -cell_name amb_chip \
            $views_dir/amb_chip_$corner.lib
        puts "Wrote $views_dir/amb_chip_$corner.lib"
    }
    sdc {
        # Write the mode's constraints with every query resolved to names
        set mode $::env(VIEWS_MODE)
        read_constraints constraints/$mode.sdc
        write_sdc -no_timestamp $views_dir/amb_chip_$mode.sdc
        puts "Wrote $views_dir/amb_chip_$mode.sdc"
    }
    default {
        error "unknown VIEWS_STEP $step"
    }
}
