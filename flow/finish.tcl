source flow/backend.tcl

load_design 5_4_eco
read_corners
report_area $reports/6_final_area.txt
puts "final: [exec cat $reports/6_final_area.txt]"

# every row filled, then every new supply pin on its net
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# parasitics for the reports and the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
