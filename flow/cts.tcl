source flow/backend.tcl

load_design 4_place
read_corners
read_constraints $::env(SDC)
set_wire_parasitics
set_routing_layers -signal [join $layers -] -clock M4-$top_layer
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# The tree builder puts SRAMs on the tiles' macro tree, which clocks them far
# ahead of the registers that they talk to. Their clock pins leave the tree
# here and join a leaf of the band's registers afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# tree
if {$design eq $tile} {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
  source flow/clock_tile.tcl
} else {
  source flow/clock_top.tcl
}

estimate_parasitics -placement
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 5_1_cts_tree

# repair against the built tree, port delays now from the mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_timing {*}$setup_repair
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners 5_1_cts
report_paths 5_1_cts
report_area $reports/5_1_cts_area.txt
puts "cts: [exec cat $reports/5_1_cts_area.txt]"
write_db $out/5_1_cts.odb
