# Extraction of amb_chip at nominal, maximum and minimum RC
source flow/setup.tcl
set design $::env(EXTRACT_FROM)
read_db $flow_dir/$design.odb

# Restore the technology LEF's resistance per cut before extracting. The
# earlier stages source setRC.tcl, whose estimate of 2 ohm a cut on Via1 to
# Via4 stays in the database, and sign-off extracts with the LEF's 20 ohm.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract at nominal RC. The rules file holds one model only (index 0), so the
# RC corners cannot come from define_process_corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/$design.spef
puts "Wrote $flow_dir/$design.spef"

# Write the maximum-RC and minimum-RC copies by scaling every capacitance by
# 1.12 and 0.88 through the SPEF's capacitance unit. Sign-off times the slow
# corner and the fast corner on exactly these scalings of the nominal rules.
set handle [open $flow_dir/$design.spef]
set nominal [read $handle]
close $handle
foreach {suffix scale} {max 1.12 min 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled] != 1} {
        error "$flow_dir/$design.spef has no capacitance unit of 1 PF"
    }
    set handle [open $flow_dir/${design}_$suffix.spef w]
    puts -nonewline $handle $scaled
    close $handle
    puts "Wrote $flow_dir/${design}_$suffix.spef (capacitance times $scale)"
}
