source flow/backend.tcl

load_stage 5_1_cts

# Mirroring at the end of the tree stage flipped a different handful of cells
# in each session, since its result depends on what the stage's earlier
# commands leave behind, and that changed the global routes. On the database
# as loaded it repeats.
optimize_mirroring
set_global_routing_layer_adjustment [join $layers -] $routing_adjustment

pin_access
global_route -congestion_report_file $reports/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_2_grt_routed

# repair on the routed wires
repair_design
repair_timing {*}$setup_repair
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
report_corners 5_2_grt
report_paths 5_2_grt
report_area $reports/5_2_grt_area.txt
puts "grt: [exec cat $reports/5_2_grt_area.txt]"
write_db $out/5_2_grt.odb
