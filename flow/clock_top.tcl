set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $clock_buffer]
set clk_net [[$block findBTerm clk] getNet]

# a clock buffer at (x, y) in um on the given net, driving a new net
proc clock_stage {name x y input_net} {
  global block buffer_master site_width row_height
  set inst [odb::dbInst_create $block $buffer_master clk_$name]
  set half [expr {[$buffer_master getWidth] / 2}]
  set x [expr {round($x / $site_width) * round($site_width * 1000) - $half}]
  set y [expr {round($y / $row_height) * round($row_height * 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc clock_chain {name points input_net} {
  set index 0
  foreach point $points {
    lassign $point x y
    set input_net [clock_stage ${name}_$index $x $y $input_net]
    incr index
  }
  return $input_net
}

# sink groups
# Tiles, the stream port registers along the north edge, the rest of the
# north band with the SRAMs, the exchange centre, and the core logic in the
# channels and the south strip each get a tree of their own, so that each
# group's arrival can be set against the others.
set sram_floor 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set sram_floor [expr {min($sram_floor, [[$inst getBBox] yMin] / 1000.0)}]
  }
}
set band_floor [expr {$sram_floor - 2 * $macro_halo}]

# registers on the stream ports, through port buffers and output inverters
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[$iterm isInputSignal] == [string match s_* $pattern]} {
            lappend registers [$inst getName]
          }
        } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          set output [expr {[$iterm isInputSignal] ? "Y" : "A"}]
          set next [[$inst findITerm $output] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $registers
}
set port_registers [concat [port_registers s_axis_*] [port_registers m_axis_*]]
set port_registers [lsort -unique $port_registers]

set groups {tiles ports band centre core}
foreach group $groups {
  set sinks($group) {}
}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    set group tiles
  } elseif {[lsearch -sorted $port_registers $name] >= 0} {
    set group ports
  } elseif {[string match exchange_centre/* $name]} {
    set group centre
  } elseif {$y / 1000.0 > $band_floor} {
    set group band
  } else {
    set group core
  }
  lappend sinks($group) $iterm
}
foreach group $groups {
  puts "clock: $group [llength $sinks($group)] sinks"
}

# trunk
# From the clk pin at the south edge the trunk runs north along the vertical
# centre channel to a hub at the middle of the tile array, and on through the
# gap between the first two SRAMs into the band.
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set centre_x [expr {$width / 2}]

set columns {}
set rows {}
foreach iterm $sinks(tiles) {
  set box [[$iterm getInst] getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer -index 0 $rows]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  error "clock: tiles in [llength $columns] columns and [llength $rows] rows, not 4 and 4"
}
proc channel_between {pair_low pair_high} {
  return [expr {([lindex $pair_low 1] + [lindex $pair_high 0]) / 2000.0}]
}
set pin_rows {}
foreach iterm $sinks(tiles) {
  lappend pin_rows [expr {[[$iterm getBBox] yMin] / 1000.0}]
}
set pin_rows [lsort -unique -real $pin_rows]
set tile_mid_y [expr {([lindex $pin_rows 0] + [lindex $pin_rows end]) / 2}]

set hub_y $tile_mid_y
set band_y [expr {($band_floor + $height) / 2}]

set trunk_net [clock_chain trunk [list [list $trunk_x 3] [list $centre_x [expr {$hub_y / 2}]] [list $centre_x $hub_y]] $clk_net]
set band_trunk [clock_chain band_trunk [list [list $centre_x [expr {($hub_y + $band_y) / 2}]] [list $centre_x $band_y]] $trunk_net]

set roots(centre) [list $centre_x $hub_y $trunk_net]
set roots(core) [list $centre_x $hub_y $trunk_net]
set roots(band) [list $centre_x $band_y $band_trunk]
set roots(ports) [list $centre_x [expr {$height - 12}] $band_trunk]

# tiles
# An H-tree from the hub: a branch to each half's vertical channel, one to
# the middle of each quarter's two rows, one into the channel under each row
# of clock pins, and a leaf buffer under each pin. Every level is the same
# length in the two halves, as the east half is mirrored.
set tiles_root [clock_stage tiles_root $centre_x $hub_y $trunk_net]
set group_net(tiles) $tiles_root
set group_root(tiles) [$block findInst clk_tiles_root]
set delay_input(tiles) $trunk_net
set delay_point(tiles) [list $centre_x $hub_y]
set delay_stages(tiles) 0
foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set half_x [channel_between {*}$pair]
  set half_net [clock_stage tiles_$half $half_x $tile_mid_y $tiles_root]
  foreach quarter {south north} row_pair [list [lrange $pin_rows 0 1] [lrange $pin_rows 2 3]] {
    set quarter_y [expr {([lindex $row_pair 0] + [lindex $row_pair 1]) / 2}]
    set quarter_net [clock_stage tiles_${half}_$quarter $half_x $quarter_y $half_net]
    foreach pin_y $row_pair {
      set row_net [clock_stage tiles_${half}_[expr {int($pin_y)}] $half_x [expr {$pin_y - 4.0}] $quarter_net]
      foreach iterm $sinks(tiles) {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        if {abs([$box yMin] / 1000.0 - $pin_y) < 0.01 && ($x < $centre_x) == ($half eq "west")} {
          set leaf_net [clock_stage tiles_leaf_[string map {[ _ ] _ . _} [[$iterm getInst] getName]] $x [expr {$pin_y - 2.0}] $row_net]
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
    }
  }
}

# register groups' drivers, each behind a delay line that the balance step lengthens
foreach group [lrange $groups 1 end] {
  lassign $roots($group) x y net
  set delay_input($group) $net
  set delay_point($group) [list $x $y]
  set delay_stages($group) 0
  set group_net($group) [clock_stage ${group}_root $x $y $net]
  set group_root($group) [$block findInst clk_${group}_root]
  foreach iterm $sinks($group) {
    $iterm disconnect
    $iterm connect $group_net($group)
  }
}

set cts_options {-sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -sink_clustering_size 24 -sink_clustering_max_diameter 40}
set tree_nets {}
foreach group [lrange $groups 1 end] {
  lappend tree_nets [$group_net($group) getName]
}
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -clk_nets $tree_nets {*}$cts_options

# srams onto the nearest leaf of the band's tree
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr buffers
      }
    }
    if {!$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set band_leaves {}
foreach net [leaf_nets $group_net(band)] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend band_leaves [list $net $x $y]
    }
  }
}
foreach pin $sram_pins {
  set box [$pin getBBox]
  set best ""
  set distance 1e12
  foreach leaf $band_leaves {
    lassign $leaf net x y
    set d [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
  puts [format "clock: [[$pin getInst] getName]/clk on [$best getName], driver %.1f um away" [expr {$distance / 1000.0}]]
}
set sram_pins {}

# balance
# Arrivals are the mean late arrival at SS and the mean early arrival at FF.
# A tile's registers are reached its own insertion after its clock pin, as its
# timing view gives it. The exchange centre is clocked later by centre_lead,
# which the request path from the tiles' output registers takes and the
# centre's short paths back to the tiles can give.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set stage_delay 24.0
set centre_lead 50.0

proc tile_insertion {role} {
  set file [open $::env(TILE_VIEWS)/[set ::tile]_$role.clock]
  set values [read $file]
  close $file
  return $values
}
set tile_late [dict get [tile_insertion slow] late_mean_ps]
set tile_early [dict get [tile_insertion fast] early_mean_ps]
set offsets [dict create tiles [expr {-$tile_late}] ports 0.0 band 0.0 centre $centre_lead core 0.0]

proc group_arrivals {} {
  global groups sinks
  set result {}
  foreach group $groups {
    set late 0.0
    set early 0.0
    set count 0
    foreach iterm $sinks($group) {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      incr count
    }
    dict set result $group [list [expr {$late / $count}] [expr {$early / $count}]]
  }
  return $result
}

for {set round 0} {$round < 4} {incr round} {
  set arrivals [group_arrivals]
  set target -1e9
  foreach group $groups {
    set target [expr {max($target, [lindex [dict get $arrivals $group] 0] - [dict get $offsets $group])}]
  }
  set added 0
  foreach group $groups {
    lassign [dict get $arrivals $group] late early
    set need [expr {$target + [dict get $offsets $group] - $late}]
    puts [format "clock: round %d %-6s SS %6.1f ps FF %6.1f ps, %5.1f ps short of the target" $round $group $late $early $need]
    set stages [expr {int(floor($need / $stage_delay + 0.5))}]
    for {set i 0} {$i < $stages} {incr i} {
      lassign $delay_point($group) x y
      set net [clock_stage ${group}_delay_$delay_stages($group) $x $y $delay_input($group)]
      set iterm [$group_root($group) findITerm A]
      $iterm disconnect
      $iterm connect $net
      set delay_input($group) $net
      incr delay_stages($group)
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
