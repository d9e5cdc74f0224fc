source flow/backend.tcl

load_stage 5_4_eco $out/5_3_route.spef

# A flop on a scan_in port is a port register, held within 50 ps of the mean
# arrival, but it sits on a leaf of the core's tree, whose leaves spread wider
# than the stream port registers'. In run r13 the head of chain 7 came 58 ps
# before the mean at SS. Each head more than head_window ahead of the stream
# port registers' mean takes the RVT twins of its leaf buffer and of the
# delay stages that feed only that buffer, nearest first, until it is within
# the window. The twins share footprint and pins, so no wire moves. A swap
# that brings the worst setup or hold slack below zero is taken back.
set head_window 25.0
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc worst_slacks {} {
  return [list [sta::worst_slack_scene [sta::find_scene SS] max] [sta::worst_slack_scene [sta::find_scene FF] min]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# stream port registers' mean arrival at SS, the sinks of the ports' tree
set root [$block findInst clk_ports_root]
if {$root eq "NULL"} {
  error "eco: no clk_ports_root"
}
set nets [list [[$root findITerm Y] getNet]]
set sum 0.0
set count 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } else {
      set sum [expr {$sum + [clock_arrival $iterm]}]
      incr count
    }
  }
}
if {!$count} {
  error "eco: no sinks on the ports' tree"
}
set reference [expr {$sum / $count}]
puts [format "eco: %d stream port registers, mean clock arrival %.1f ps at SS" $count $reference]

# the port behind a clock pin, through buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the flop at the head of each chain, through port buffers
proc scan_head {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set head [scan_head [[$inst findITerm Y] getNet]]
      if {$head ne ""} {
        return $head
      }
    }
  }
  return ""
}

set swaps 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set head [scan_head [$bterm getNet]]
  if {$head eq "" || [[$head getMaster] isBlock]} {
    continue
  }
  set clock_pin [$head findITerm CLK]
  if {[clock_port $clock_pin] ne "clk"} {
    continue
  }
  set lead [expr {$reference - [clock_arrival $clock_pin]}]
  puts [format "eco: %s head %s %.1f ps ahead" [$bterm getName] [$head getName] $lead]
  if {$lead <= $head_window} {
    continue
  }

  # the leaf buffer, then the stages that feed only it
  set stages {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    if {[llength $stages] && [llength [$net getITerms]] != 2} {
      break
    }
    lappend stages [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }

  foreach stage $stages {
    if {$lead <= $head_window} {
      break
    }
    set name [$stage getName]
    set cell [[$stage getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> stem] || [$db findMaster ${stem}R] eq "NULL"} {
      continue
    }
    lassign [worst_slacks] setup_before hold_before
    replace_cell $name ${stem}R
    lassign [worst_slacks] setup_after hold_after
    if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
      replace_cell $name $cell
      puts "eco: $name to ${stem}R taken back, setup [sta::format_time $setup_after 1] ps, hold [sta::format_time $hold_after 1] ps"
      continue
    }
    set lead [expr {$reference - [clock_arrival $clock_pin]}]
    puts [format "eco: %s %s to %sR, head now %.1f ps ahead" $name $cell $stem $lead]
    incr swaps
  }
}
puts "eco: $swaps clock buffers swapped for the scan heads"

# Skew window
# The top's long clock wires (the band's trunk of 133 um, feeds of 160 um
# into some leaves' delay stages) take other layers and detours from one
# routing to the next. In run r21 they put the band's earliest leaf 21.6 ps
# earlier and the core's latest leaf 18.7 ps later than in r20, and the flat
# skew at SS 2.3 ps over its bar. So the arrivals at SS, less the centre's
# lead and the SRAMs' lag as the flat check takes them, are brought within
# skew_window: the leaf at the end farther from the mean takes the faster
# or slower threshold-voltage twin of its own stages, one at a time,
# nearest first.
# A tile's registers count at its clk pin plus its own insertion.
set skew_window 80.0
set clock_script [open flow/clock_top.tcl]
set clock_text [read $clock_script]
close $clock_script
foreach name {centre_lead sram_lag} {
  if {![regexp "\nset $name (\[0-9.\]+)" $clock_text -> $name]} {
    error "eco: flow/clock_top.tcl sets no $name"
  }
}
set file [open $::env(TILE_VIEWS)/${tile}_slow.clock]
set tile_clock [read $file]
close $file
set tile_early [dict get $tile_clock late_min_ps]
set tile_late [dict get $tile_clock late_max_ps]

# each sink's leaf, the cell that drives its clock pin, with the earliest and
# latest offset arrival below it
proc leaf_spans {} {
  global centre_lead sram_lag tile_early tile_late
  set spans [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {[string match exchange_centre/* $name]} {
      set span [list [expr {$arrival - $centre_lead}] [expr {$arrival - $centre_lead}]]
    } elseif {[string match fakeram* $ref]} {
      set span [list [expr {$arrival + $sram_lag}] [expr {$arrival + $sram_lag}]]
    } elseif {$ref eq $::tile} {
      set span [list [expr {$arrival + $tile_early}] [expr {$arrival + $tile_late}]]
    } else {
      set span [list $arrival $arrival]
    }
    set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    if {[dict exists $spans $leaf]} {
      lassign [dict get $spans $leaf] low high
      set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
    }
    dict set spans $leaf $span
  }
  return $spans
}

# the leaf and the stages that feed only it, nearest first
proc own_stages {leaf} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $leaf]]
  if {$inst eq "NULL"} {
    error "eco: no instance $leaf"
  }
  set stages [list $inst]
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend stages $inst
  }
  return $stages
}

set faster {R L L SL SL SL}
set slower {SL L L R R R}
set done {}
set window_swaps 0
for {set round 0} {$round < 60} {incr round} {
  set spans [leaf_spans]
  set earliest ""
  set latest ""
  set sum 0.0
  dict for {leaf span} $spans {
    if {$earliest eq "" || [lindex $span 0] < [lindex [dict get $spans $earliest] 0]} {
      set earliest $leaf
    }
    if {$latest eq "" || [lindex $span 1] > [lindex [dict get $spans $latest] 1]} {
      set latest $leaf
    }
    set sum [expr {$sum + [lindex $span 0] + [lindex $span 1]}]
  }
  set low [lindex [dict get $spans $earliest] 0]
  set high [lindex [dict get $spans $latest] 1]
  if {$high - $low <= $skew_window} {
    break
  }

  # the end farther from the mean moves first
  set mean [expr {$sum / (2 * [dict size $spans])}]
  set ends [list [list $latest $faster] [list $earliest $slower]]
  if {$high - $mean < $mean - $low} {
    set ends [lreverse $ends]
  }
  set swapped 0
  foreach end $ends {
    lassign $end leaf twins
    if {$leaf in $done} {
      continue
    }
    foreach stage [own_stages $leaf] {
      set name [$stage getName]
      set cell [[$stage getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem vt]} {
        continue
      }
      set twin [dict get $twins $vt]
      if {$twin eq $vt || [$db findMaster ${stem}$twin] eq "NULL"} {
        continue
      }
      lassign [worst_slacks] setup_before hold_before
      replace_cell $name ${stem}$twin
      lassign [worst_slacks] setup_after hold_after
      if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
        replace_cell $name $cell
        puts "eco: $name to ${stem}$twin taken back, setup [sta::format_time $setup_after 1] ps, hold [sta::format_time $hold_after 1] ps"
        continue
      }
      puts [format "eco: %s %s to %s%s for the skew window, %.1f to %.1f ps before" $name $cell $stem $twin $low $high]
      incr window_swaps
      set swapped 1
      break
    }
    if {$swapped} {
      break
    }
    lappend done $leaf
  }
  if {!$swapped} {
    break
  }
}
set spans [leaf_spans]
set all_low [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
set all_high [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
puts [format "eco: %d clock buffers swapped for the skew window, offset arrivals %.1f to %.1f ps at SS" $window_swaps $all_low $all_high]
report_corners 5_4_eco_skew
write_db $out/5_4_eco.odb
