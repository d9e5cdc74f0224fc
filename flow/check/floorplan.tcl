source flow/load.tcl

set stage $::env(CHECK_STAGE)
read_technology
read_db $out/$stage.odb
set block [ord::get_db_block]
set failures {}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc side_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach {side distance} [list \
      north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
      east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]] {
    if {$distance == 0} {
      return $side
    }
  }
  return inside
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# A miss listed in signoff/pending under the key below is reported as open and
# does not fail the check, as sign-off treats its own listed misses. A listed
# key under which nothing fails is a failure, so that the row is removed.
set listed {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending_file
}
set open_items {}

if {$design eq $tile} {
  set target [expr {100.0 * $tile_utilization}]
  set key $design.floorplan.utilization
  set miss [format "utilization %.1f%%, target %.1f +- %.1f" $utilization $target $utilization_tolerance]
  if {abs($utilization - $target) <= $utilization_tolerance} {
    if {$key in $listed} {
      lappend failures "signoff/pending lists $key, under which nothing fails"
    }
  } elseif {$key in $listed} {
    lappend open_items $miss
  } else {
    lappend failures $miss
  }

  # the die that four by four tiles, channels, band and strip make
  set top_width [expr {4 * $width + 3 * $channel + 2 * $array_margin + 2 * $top_inset}]
  set top_height [expr {4 * $height + 5 * $channel + $strip_height + $band_height + 2 * $top_inset}]
  set aspect [expr {$top_width / $top_height}]
  set pin_sides $tile_pin_sides
  set pin_layers $tile_pin_layers
  set top_layer [lindex $tile_layers 1]
  set supply_layer M5
} else {
  set aspect [expr {$width / $height}]
  set pin_sides $top_pin_sides
  set pin_layers [list [lindex $top_layers 1]]
  set top_layer [lindex $top_layers 1]
  set supply_layer M9
}
if {abs($aspect / $die_aspect - 1) > $aspect_tolerance} {
  lappend failures [format "die aspect %.3f, target %.2f +- %.0f%%" $aspect $die_aspect [expr {100 * $aspect_tolerance}]]
}

# pins: the edge from the first pattern that matches, a layer no higher than allowed
set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend failures "pin $name is not placed"
    continue
  }
  foreach {side patterns} $pin_sides {
    if {[llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} {
      break
    }
  }
  set actual [side_of $bterm]
  if {$actual ne $side} {
    lappend failures "pin $name is on the $actual edge, not the $side"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$design eq $tile ? ($layer ni $pin_layers) : ([[$box getTechLayer] getRoutingLevel] > $highest)} {
      lappend failures "pin $name is on $layer"
    }
  }
}

# pins against the pin file: edge, layer, place and order along the edge
source flow/pin_file.tcl
set pin_file $::env(PINS)
set pins [read_pin_file $pin_file]
if {[catch {check_pin_file_die $pin_file $pins} message]} {
  lappend failures $message
}
set dbu [$block getDbUnitsPerMicron]
set placed_order [dict create north {} east {} south {} west {}]
set file_order [dict create north {} east {} south {} west {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  if {![dict exists $pins $name]} {
    lappend failures "pin $name is not in $pin_file"
    continue
  }
  lassign [dict get $pins $name] side layer index offset
  dict lappend file_order $side [list $index $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set actual [side_of $bterm]
  if {$actual ni {north east south west}} {
    continue
  }
  set place [expr {$actual in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict lappend placed_order $actual [list $place $name]
  if {$actual ne $side} {
    lappend failures "pin $name is on the $actual edge, the pin file has $side"
  }
  foreach shape [$bpin getBoxes] {
    if {[[$shape getTechLayer] getName] ne $layer} {
      lappend failures "pin $name is on [[$shape getTechLayer] getName], the pin file has $layer"
    }
  }
  if {$place != round($offset * $dbu)} {
    lappend failures [format "pin %s is at %.3f um along the %s edge, the pin file has %.3f" $name [expr {double($place) / $dbu}] $actual $offset]
  }
}
dict for {name pin} [dict remove $pins die] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend failures "$pin_file has a line for $name, which is not a port"
  }
}
foreach side {north east south west} {
  set expected [lmap item [lsort -integer -index 0 [dict get $file_order $side]] {lindex $item 1}]
  set actual [lmap item [lsort -integer -index 0 [dict get $placed_order $side]] {lindex $item 1}]
  for {set i 0} {$i < max([llength $expected], [llength $actual])} {incr i} {
    if {[lindex $expected $i] ne [lindex $actual $i]} {
      lappend failures "index $i of the $side edge holds [lindex $actual $i], the pin file has [lindex $expected $i]"
      break
    }
  }
}

# routing layers: the settings against the targets, and no supply wire above
# its own top layer (signal wires come with routing)
set targets [dict create $tile M5 baddeck_fec M7]
if {$top_layer ne [dict get $targets $design]} {
  lappend failures "signal routing ends on $top_layer, target [dict get $targets $design]"
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        lappend failures "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan: every flop is a scan flop unless it has an asynchronous reset
set scan_flops 0
set open_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $cell]} {
    continue
  }
  if {[string match SDF* $cell]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
    continue
  }
  if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
    lappend failures "scan: [$inst getName] is a $cell"
  }
}
if {$stage ne "2_floorplan" && $stage ne "3_pdn" && $open_inputs} {
  lappend failures "scan: $open_inputs scan flops have no scan input"
}

# top: channels, macro orientations and keep-outs
if {$design ne $tile} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] [list \
      $tile { lappend tiles $inst } \
      $sram { lappend srams $inst }]
  }
  foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend failures "sram [$inst getName] is [$inst getOrient], not upright"
    }
  }
  foreach inst $tiles {
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set expected [expr {$centre < ([$die xMin] + [$die xMax]) / 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      lappend failures "tile [$inst getName] is [$inst getOrient], not $expected"
    }
  }
  foreach a $tiles {
    set box [$a getBBox]
    set gap_x 1e9
    set gap_y 1e9
    foreach b $tiles {
      set other [$b getBBox]
      if {$a eq $b} continue
      if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] && [$other xMin] >= [$box xMax]} {
        set gap_x [expr {min($gap_x, [um [expr {[$other xMin] - [$box xMax]}]])}]
      }
      if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] >= [$box yMax]} {
        set gap_y [expr {min($gap_y, [um [expr {[$other yMin] - [$box yMax]}]])}]
      }
    }
    foreach gap [list $gap_x $gap_y] {
      if {$gap < 1e9 && $gap > $channel} {
        lappend failures [format "channel of %.2f um next to [$a getName]" $gap]
      }
    }
  }
  foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    set kept 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]
          && ([$area getDX] > [$box getDX] || [$area getDY] > [$box getDY])} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend failures "macro [$inst getName] has no keep-out"
    }
  }
}

puts [format "check: %s %s, die %.2f x %.2f um, utilization %.1f%%, aspect %.3f, %d scan flops" \
  $design $stage $width $height $utilization $aspect $scan_flops]
foreach item $open_items {
  puts "check: OPEN $item (listed in signoff/pending)"
}
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: floorplan checks fail"
  exit 1
}
if {[llength $open_items]} {
  puts "check: pass floorplan checks, with [llength $open_items] listed miss open"
} else {
  puts "check: pass floorplan checks"
}
