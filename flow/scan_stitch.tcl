# Chains are stitched by location after global placement. SDFH and SDFL have
# only QN, so every stage inverts, and the falling-edge flops lead each chain.
#
# Tile: four chains, each over one quarter of the flops by x, run up and down
# in bands from scan_in[i] to scan_out[i] on the south edge.
#
# Top: chains 0 to 7 each take one eighth of the clk flops by x, then the four
# chains of tile 2j and those of tile 2j + 1 in order, and end on the top flop
# nearest scan_out[j].
# Chain 8 takes the pclk flops. The first stage of a synchronizer is followed
# by its second, so that it drives no other flop.

set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the instance behind a net, through buffers and inverters
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [is_repeater $driver]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $driver
}

# the clock port of a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [source_of $net]
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the flops that a net feeds, through buffers and inverters
proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend flops {*}[flops_fed_by [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# a flop fed by a flop of the other clock, or that feeds one
proc crosses_clock {flop} {
  global clocks
  set port [dict get $clocks $flop]
  set source [source_of [[$flop findITerm D] getNet]]
  if {$source ne "" && [dict exists $clocks $source] && [dict get $clocks $source] ne $port} {
    return 1
  }
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach next [flops_fed_by $output] {
    if {[dict exists $clocks $next] && [dict get $clocks $next] ne $port} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the port's old driver, a tie cell, goes when nothing else uses it
proc drive_output_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# a chain is a list of flops and of {tile inst, chain} segments
proc stitch {chain elements} {
  set net [port_net "scan_in\[$chain\]"]
  foreach element $elements {
    if {[llength $element] == 2} {
      lassign $element inst segment
      connect_input [$inst findITerm "scan_in\[$segment\]"] $net
      set net [output_net [$inst findITerm "scan_out\[$segment\]"] "[$inst getName]_scan_out_$segment"]
    } else {
      connect_input [$element findITerm SI] $net
      set net [output_net [$element findITerm QN] "[$element getName]_scan"]
    }
  }
  drive_output_port "scan_out\[$chain\]" $net
}

# bands of scan_band um, up in even bands and down in odd ones, with each unit
# a flop or a synchronizer pair that goes by its first flop
proc serpentine {units} {
  global scan_band
  set keyed {}
  set left 1e9
  foreach unit $units {
    set left [expr {min($left, [lindex [location [lindex $unit 0]] 0])}]
  }
  foreach unit $units {
    set first [lindex $unit 0]
    lassign [location $first] x y
    set band [expr {int(($x - $left) / $scan_band)}]
    set height [expr {$band % 2 ? -$y : $y}]
    set edge [expr {[string match SDFL* [[$first getMaster] getName]] ? 0 : 1}]
    lappend keyed [list $edge $band $height $unit]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] {
    lappend ordered {*}[lindex $item 3]
  }
  return $ordered
}

# units split by x into equal groups
proc groups {units count} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [location [lindex $unit 0]] 0] $unit]
  }
  set keyed [lsort -index 0 -real $keyed]
  set total [llength $keyed]
  set result {}
  for {set group 0} {$group < $count} {incr group} {
    set members {}
    foreach item [lrange $keyed [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]] {
      lappend members [lindex $item 1]
    }
    lappend result $members
  }
  return $result
}

# flops by clock port, where a flop fed by a flop of the other clock is a
# first stage and its next stage joins it in one unit
set domains {}
set clocks {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port $inst]
    dict set clocks $inst $port
    dict lappend domains $port $inst
  }
}
set second_stage {}
dict for {inst port} $clocks {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $clocks $source] && [dict get $clocks $source] ne $port} {
    set next [flops_fed_by [[$inst findITerm QN] getNet]]
    if {[llength $next] == 1} {
      dict set second_stage $inst [lindex $next 0]
    }
  }
}
proc units_of {flops} {
  global second_stage
  set seconds [dict values $second_stage]
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    if {[dict exists $second_stage $flop]} {
      lappend units [list $flop [dict get $second_stage $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

if {$design eq $tile} {
  # Each chain ends on the rising-edge flop nearest its scan_out pin, which
  # all lie at the east end of the south edge. The top times the last tile
  # chain of each of its own chains into a scan_out port at half a period,
  # and in run r18's first pass the chains that ended in the west of the
  # tile had up to 97 ps more clock-to-output than the fastest.
  set groups [groups [units_of [dict get $domains clk]] $tile_chains]
  set tails {}
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set best ""
    set best_distance 1e9
    foreach group $groups {
      foreach unit $group {
        set flop [lindex $unit 0]
        if {[llength $unit] != 1 || ![string match SDFH* [[$flop getMaster] getName]] || $flop in $tails} {
          continue
        }
        lassign [location $flop] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $flop
          set best_distance $distance
        }
      }
    }
    lappend tails $best
  }
  set chain 0
  foreach group $groups {
    set units [lsearch -all -inline -not -exact $group [list [lindex $tails 0]]]
    foreach tail [lrange $tails 1 end] {
      set units [lsearch -all -inline -not -exact $units [list $tail]]
    }
    stitch $chain [concat [serpentine $units] [list [lindex $tails $chain]]]
    puts "scan: chain $chain has [expr {[llength [join $units]] + 1}] flops and ends on [[lindex $tails $chain] getName]"
    incr chain
  }
} else {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile} {
      dict set tiles [tile_number $inst] $inst
    }
  }
  # The path from a tile's last chain to the scan_out port is timed in the
  # functional mode at half a period, so each tile's chains go in order of
  # their clock-to-output in the tile's model, the fastest last.
  sta::find_timing
  set first_tile [dict get $tiles 0]
  set delays {}
  for {set segment 0} {$segment < $tile_chains} {incr segment} {
    set pin [get_pins "[$first_tile getName]/scan_out\[$segment\]"]
    lappend delays [list $segment [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
  }
  set segments [lmap item [lsort -real -decreasing -index 1 $delays] {lindex $item 0}]
  puts "scan: tile chains in the order $segments"

  # Each chain then ends on the top flop nearest its scan_out pin, since a
  # tile's last chain drove the port across the die. In run r18 the wire from
  # tile 1 in the west column to scan_out[0] in the east half of the south
  # edge took 339 ps, and the path missed by 7.2 ps.
  set units [units_of [dict get $domains clk]]
  set tails {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set best ""
    set best_distance 1e9
    foreach unit $units {
      set flop [lindex $unit 0]
      if {[llength $unit] != 1 || ![string match SDFH* [[$flop getMaster] getName]] || $flop in $tails
        || [string match exchange_centre/* [$flop getName]] || [crosses_clock $flop]} {
        continue
      }
      lassign [location $flop] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: no top flop to end chain $chain"
    }
    lappend tails $best
  }
  foreach tail $tails {
    set units [lsearch -all -inline -not -exact $units [list $tail]]
  }

  set chain 0
  foreach group [groups $units 8] {
    set elements [serpentine $group]
    foreach number [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      foreach segment $segments {
        lappend elements [list [dict get $tiles $number] $segment]
      }
    }
    lappend elements [lindex $tails $chain]
    stitch $chain $elements
    puts "scan: chain $chain has [expr {[llength [join $group]] + 1}] top flops and tiles [expr {2 * $chain}] and [expr {2 * $chain + 1}], and ends on [[lindex $tails $chain] getName]"
    incr chain
  }
  stitch 8 [serpentine [units_of [dict get $domains pclk]]]
  puts "scan: chain 8 has [llength [dict get $domains pclk]] pclk flops"
}
foreach {first second} $second_stage {
  puts "scan: [$first getName] is followed by its next stage [$second getName]"
}
