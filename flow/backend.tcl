source flow/load.tcl

set corners {SS FF}
set layers [expr {$design eq $tile ? $tile_layers : $top_layers}]
set top_layer [lindex $layers 1]

# clock tree and repair
set clock_buffer BUFx12_ASAP7_75t_L

# Hold inside the tile reads a few ps worse in the flat timing of the top
# than in the tile alone, so the tile keeps a wider margin.
set hold_margin [expr {$design eq $tile ? 16.0 : 8.0}]

# Each setup repair iteration at the top takes seconds, so repair there is
# bounded.
set setup_repair {-setup -repair_tns 100}
if {$design ne $tile} {
  lappend setup_repair -max_iterations 100
}

# routing
set routing_adjustment 0.25
set route_iterations 64

# fill
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# The kit ships two FF files of the RVT simple cells. Sign-off reads the older
# one, so the flow drops the newer.
proc kit_liberty {corner} {
  return [lsearch -all -inline -not [liberty_files $corner] *_250407.lib.gz]
}

proc read_corners {} {
  global corners platform sram_lib design tile corner_roles
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
    if {$design ne $tile} {
      read_liberty -corner $corner $sram_lib
      read_liberty -corner $corner $::env(TILE_VIEWS)/${tile}_[dict get $corner_roles $corner].lib
    }
  }
}

# The SDC takes each port delay's reference register from the clock arrivals
# at the time it is read, so a routed stage reads its SPEF first. Read the
# other way round, run r21's ECO stage took a register 14.5 ps ahead of
# sign-off's reference at FF and saw hold misses on the stream inputs that
# sign-off does not.
proc load_stage {stage {spef ""}} {
  global dont_use layers max_fanout corners
  load_design $stage
  read_corners
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_wire_parasitics
  set_routing_layers -signal [join $layers -] -clock M4-[lindex $layers 1]
  set_dont_use $dont_use
  set_max_fanout $max_fanout [current_design]
}

# worst setup and hold slack and their totals at each corner, in ps
proc report_corners {stage {file ""}} {
  global corners reports
  if {$file eq ""} {
    set file $reports/${stage}_slack.txt
  }
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line [list $stage $corner]
    foreach check {max min} {
      lappend line [sta::format_time [sta::worst_slack_scene $scene $check] 1]
      lappend line [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]
    }
    lappend lines [join $line " "]
  }
  set report_file [open $file w]
  puts $report_file "stage corner setup_wns setup_tns hold_wns hold_tns"
  foreach line $lines {
    puts $report_file $line
    puts "slack: $line"
  }
  close $report_file
}

proc report_paths {stage} {
  global reports corners
  set file $reports/${stage}_paths.txt
  file delete $file
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew -digits 1 >> $file
}
