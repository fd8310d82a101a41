# Netlist with two neighbouring chain flops swapped, to see the flush fail
read_db $::env(SCAN_FLUSH_ODB)
set block [ord::get_db_block]
set chain 0
set position $::env(SCAN_FLUSH_SWAP)

# Find the flops at the position and the two after it in chain 0
set names {}
set handle [open $::env(SCAN_ORDER)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 4 && [lindex $line 0] == $chain} {
        set offset [expr {[lindex $line 1] - $position}]
        if {$offset >= 0 && $offset < 3} {
            lappend names [lindex $line 2]
        }
    }
}
close $handle
lassign $names first second third
set first [$block findInst $first]
set second [$block findInst $second]
set third [$block findInst $third]

# Relink first, second, third as first, third, second
set first_q [[$first findITerm Q] getNet]
set second_q [[$second findITerm Q] getNet]
set third_q [[$third findITerm Q] getNet]
set next {}
foreach iterm [$third_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
    }
}
foreach {iterm net} [list [$third findITerm SCD] $first_q [$second findITerm SCD] $third_q] {
    $iterm disconnect
    $iterm connect $net
}
foreach iterm $next {
    $iterm disconnect
    $iterm connect $second_q
}
puts "Swapped [$second getName] and [$third getName] in chain $chain"
write_verilog -remove_cells {bondpad_70x70} $::env(SCAN_FLUSH_NETLIST)
