# Extraction of amb_chip at nominal, maximum and minimum RC: EXTRACT_FROM.spef,
# EXTRACT_FROM_max.spef and EXTRACT_FROM_min.spef under FLOW_DIR
source flow/setup.tcl
source flow/eco_route.tcl
set design $::env(EXTRACT_FROM)
read_db $flow_dir/$design.odb
eco_extract $design
