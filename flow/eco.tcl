source flow/backend.tcl

# last repair, on the extracted wires of the routed database
load_stage 5_3_route $out/5_3_route.spef
report_corners 5_4_eco_routed

# Setup repair by threshold voltage alone: each cell on a failing path takes
# its SLVT twin, which shares its footprint and pins, so the routed wires stay
# as they are. repair_timing's own threshold-voltage move crashes here.
set db [ord::get_db]
for {set round 0} {$round < 20} {incr round} {
  set swaps 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    # from the endpoint back to the launching register, macro or port
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq ""} {
        break
      }
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {[string match SDF* $cell] || [string match DFF* $cell] || [[$db findMaster $cell] isBlock]} {
        break
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem] || [$db findMaster ${stem}SL] eq "NULL"} {
        continue
      }
      replace_cell $name ${stem}SL
      puts "eco: $name $cell to ${stem}SL"
      incr swaps
    }
  }
  if {!$swaps} {
    break
  }
}
report_corners 5_4_eco

# Hold misses need buffers, whose routing a routed database of this size does
# not take back cleanly, so they are reported and left for the flow's earlier
# stages to prevent.
foreach corner $corners {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
  if {$slack < 0} {
    puts [format "eco: hold misses by %.1f ps at %s, not repaired here" [sta::format_time $slack 1] $corner]
  }
}

# nets routed again
# Sign-off's DRC check found the wires of two nets of run r18's tile in a
# corner spacing clash on M2 (at 15.327, 14.985 um), which the router's own
# check had passed. Their wires are taken out and the router runs once more
# over the whole database, which reroutes them.
set reroute_nets [dict create fec_tile {net5047 flip_lists/net4649}]
if {[dict exists $reroute_nets $design]} {
  set block [ord::get_db_block]
  foreach name [dict get $reroute_nets $design] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations 0
  if {[file exists $reports/5_4_eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/5_4_eco_drc.rpt]]]
  }
  set report_file [open $reports/5_4_eco_drc.txt w]
  puts $report_file "violations $violations"
  close $report_file
  puts "eco: [llength [dict get $reroute_nets $design]] nets routed again, $violations violations"
  report_corners 5_4_eco_rerouted
} else {
  file copy -force $reports/5_3_route_drc.txt $reports/5_4_eco_drc.txt
}
write_db $out/5_4_eco.odb
