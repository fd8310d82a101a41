# Extract a routed database of amb_chip to a SPEF: EXTRACT_FROM (a database
# name under FLOW_DIR) to EXTRACT_TO (a SPEF name under FLOW_DIR). Extraction
# changes the database in memory, so the session that uses the SPEF reads the
# database afresh.
source flow/setup.tcl
read_db $flow_dir/$::env(EXTRACT_FROM).odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_TO).spef
puts "Wrote $flow_dir/$::env(EXTRACT_TO).spef"
