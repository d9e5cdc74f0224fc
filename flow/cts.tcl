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
# here and join a register leaf afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# tree
# Tiles count with the insertion delay of their timing view. At the top the
# builder's own choice of 50 um leaf clusters gave ingress registers side by
# side clocks 150 ps apart at FF once routed, so the leaves there are halved.
set cts_options {-sink_clustering_enable -repair_clock_nets -dont_use_dummy_load}
if {$design ne $tile} {
  lappend cts_options -sink_clustering_size 10 -sink_clustering_max_diameter 25
}
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}$cts_options

# srams onto the nearest leaf that drives clk registers
proc register_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* [$master getName]] && [$net getName] ni $leaves} {
        lappend leaves [$net getName]
      }
    }
  }
  return $leaves
}

if {[llength $sram_pins]} {
  set leaves {}
  foreach name [register_leaves clk] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  foreach pin $sram_pins {
    set box [$pin getBBox]
    set best ""
    set distance 1e12
    foreach leaf $leaves {
      lassign $leaf net x y
      set d [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
    $pin connect $best
    puts [format "cts: [[$pin getInst] getName]/clk on [$best getName], driver %.1f um away" [expr {$distance / 1000.0}]]
  }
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
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners 5_1_cts
report_paths 5_1_cts
report_area $reports/5_1_cts_area.txt
puts "cts: [exec cat $reports/5_1_cts_area.txt]"
write_db $out/5_1_cts.odb
