# Extract the routed database of amb_chip for its ECO (flow/eco.tcl).
# Extraction changes the database in memory (it drops the router's patches),
# so this session writes the SPEF alone and the ECO reads the database afresh.
source flow/setup.tcl
read_db $flow_dir/5_route.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/5_route.spef
puts "Wrote $flow_dir/5_route.spef"
