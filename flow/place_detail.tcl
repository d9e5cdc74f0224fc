source flow/load.tcl
load_design 4_1_global
read_timing_views $timing_corner
read_constraints $::env(SDC)
set_wire_parasitics

set layers [expr {$design eq $tile ? $tile_layers : $top_layers}]
set_routing_layers -signal [join $layers -] -clock M4-[lindex $layers 1]
set_dont_use $dont_use
# a fanout limit makes trees of the wide nets (scan_en, resets) where slew repair alone would chain buffers
set_max_fanout $max_fanout [current_design]

# port buffers, then slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2.0 [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_place_timing.txt
report_tns -digits 1 >> $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 >> $reports/4_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_place_timing.txt
# new buffers onto the supply
global_connect

report_area $reports/4_place_area.txt
puts "place: [exec cat $reports/4_place_area.txt]"
puts "place: [exec head -2 $reports/4_place_timing.txt]"
write_db $out/4_place.odb
