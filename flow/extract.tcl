source flow/backend.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
load_design 5_3_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_route.spef
