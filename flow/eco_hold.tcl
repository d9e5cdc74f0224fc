source flow/backend.tcl

load_stage 5_4_eco $out/5_3_route.spef
report_corners 5_4_eco_hold_before

# Hold repair by threshold voltage: each cell on a path that misses hold,
# the launching flop included, takes its slower twin (SLVT to LVT, LVT to
# RVT), which shares its footprint and pins, so the routed wires stay. A
# swap that would lower the worst setup slack below zero is taken back.
set db [ord::get_db]
proc worst_setup {} {
  return [sta::worst_slack_scene [sta::find_scene SS] max]
}
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  # cells of each failing path by name, from the endpoint back, collected
  # before any swap, since a swap invalidates the timer's paths
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq ""} {
        break
      }
      set cell [get_property $inst ref_name]
      if {[[$db findMaster $cell] isBlock]} {
        break
      }
      lappend cells [list $inst [get_full_name $inst] $cell]
      if {[string match SDF* $cell] || [string match DFF* $cell]} {
        break
      }
    }
    lappend candidates $cells
  }

  set swapped 0
  foreach cells $candidates {
    foreach entry $cells {
      lassign $entry inst name cell
      if {[get_property $inst ref_name] ne $cell} {
        break
      }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> stem vt]} {
        continue
      }
      set slower [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
      if {[$db findMaster $slower] eq "NULL"} {
        continue
      }
      set before [worst_setup]
      replace_cell $name $slower
      if {[worst_setup] < min($before, 0.0)} {
        replace_cell $name $cell
        continue
      }
      puts "eco: $name $cell to $slower for hold"
      incr swapped
      break
    }
  }
  incr swaps $swapped
  if {!$swapped} {
    break
  }
}
puts "eco: $swaps threshold-voltage swaps for hold"
report_corners 5_4_eco_hold_swapped

# Hold repair by buffers on the routed database, for what the swaps leave.
# The cells already placed are locked, so that only the new buffers move in
# legalisation. The nets that touch a new buffer lose their wires and are
# routed again, the rest keep theirs. The detailed router still works through
# the whole top once, which takes as long as the first routing, so this part
# runs only when asked for (ECO_HOLD=1).
if {![info exists ::env(ECO_HOLD)] || !$::env(ECO_HOLD)} {
  puts "eco: hold buffers on the routed database not requested (ECO_HOLD)"
  write_db $out/5_4_eco.odb
  exit
}

set misses 0
foreach corner $corners {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    incr misses
  }
}
if {!$misses} {
  puts "eco: no hold misses, nothing to repair"
  write_db $out/5_4_eco.odb
  exit
}

set block [ord::get_db_block]
set before {}
set locked {}
foreach inst [$block getInsts] {
  lappend before [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [lsort $before]

global_route -start_incremental
repair_timing -hold -hold_margin 2.0 -max_buffer_percent 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of the new buffers
set nets {}
set added 0
foreach inst [$block getInsts] {
  if {[lsearch -sorted $before [$inst getName]] >= 0} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added hold buffers, [llength $nets] nets to route again"
global_connect
global_route -end_incremental

detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/5_4_eco_drc.rpt]]]
}
set report_file [open $reports/5_4_eco_drc.txt w]
puts $report_file "violations $violations"
close $report_file
puts "eco: $violations violations after routing the hold buffers"

write_db $out/5_4_eco.odb
