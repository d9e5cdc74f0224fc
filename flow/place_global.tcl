source flow/load.tcl
load_design 3_pdn
read_timing_views $timing_corner
read_constraints $::env(SDC)
set_wire_parasitics

set layers [expr {$design eq $tile ? $tile_layers : $top_layers}]
set_routing_layers -signal [join $layers -] -clock M4-[lindex $layers 1]
set_dont_use $dont_use
# a fanout limit makes trees of the wide nets (scan_en, resets) where slew repair alone would chain buffers
set_max_fanout $max_fanout [current_design]

set density [expr {$design eq $tile ? $tile_density : $top_density}]
global_placement -timing_driven -density $density

source flow/scan_stitch.tcl

# new buffers onto the supply
global_connect

report_area $reports/4_1_global_area.txt
write_db $out/4_1_global.odb
