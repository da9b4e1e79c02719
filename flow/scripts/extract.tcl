source flow/scripts/load.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
read_db $build/$::env(STAGE).odb

# in a session of its own, because extraction drops the router's patches from the wires it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$::env(STAGE).spef
