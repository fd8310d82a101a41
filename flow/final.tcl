# Final database, GDS with seal ring and fill, and layout picture of amb_chip
source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/5_eco_mend.odb

# Check the routed database before writing it out
check_placement -verbose
check_row_orientation
check_supplies
check_macros

# Write the database, DEF and netlist before any extraction
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
puts "Wrote $flow_dir/6_final.odb, .def and .v"

# Stream the routed DEF and merge the kit's cell, pad and SRAM layouts
set env(STREAM_DEF) $flow_dir/6_final.def
set env(STREAM_GDS) $flow_dir/6_1_merged.gds
exec klayout -zz -r flow/stream.py >@ stdout 2>@ stderr

# Draw the seal ring around the whole die
set die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set env(PDK) ihp-sg13g2
set env(KLAYOUT_PATH) $kit_klayout
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/sealring.py \
    -rd width=$die -rd height=$die -rd output=$flow_dir/6_1_sealring.gds >@ stdout 2>@ stderr

# Add the seal ring and fill the die to the density rules
set env(FILL_IN) $flow_dir/6_1_merged.gds
set env(FILL_SEAL) $flow_dir/6_1_sealring.gds
set env(FILL_OUT) $flow_dir/6_final.gds
exec klayout -zz -r flow/fill.py >@ stdout 2>@ stderr

# Draw the routed design
set env(LAYOUT_DEF) $flow_dir/6_final.def
set env(LAYOUT_PNG) $flow_dir/reports/final.png
exec klayout -zz -r flow/layout_image.py >@ stdout 2>@ stderr
puts "Wrote $flow_dir/6_final.gds and $flow_dir/reports/final.png"
