set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $clock_buffer]
set trunk_buffer BUFx24_ASAP7_75t_L
set clk_net [[$block findBTerm clk] getNet]

# a clock buffer at (x, y) in um on the given net, driving a new net
proc clock_stage {name x y input_net {master ""}} {
  global block buffer_master site_width row_height
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master clk_$name]
  set half [expr {[$master getWidth] / 2}]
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

proc clock_chain {name points input_net {master ""}} {
  set index 0
  foreach point $points {
    lassign $point x y
    set input_net [clock_stage ${name}_$index $x $y $input_net $master]
    incr index
  }
  return $input_net
}

source flow/scan_heads.tcl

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

set wide_master [$db findMaster $trunk_buffer]
set trunk_net [clock_chain trunk [list [list $trunk_x 3] [list $centre_x $hub_y]] $clk_net $wide_master]
set band_trunk [clock_chain band_trunk [list [list $centre_x [expr {($hub_y + $band_y) / 2}]] [list $centre_x $band_y]] $trunk_net $wide_master]

set roots(centre) [list $centre_x $hub_y $trunk_net]
set roots(core) [list $centre_x $hub_y $trunk_net]
set roots(band) [list $centre_x $band_y $band_trunk]
set roots(ports) [list $centre_x [expr {$height - 12}] $band_trunk]

# tiles
# An H-tree from the hub: a branch to each half's vertical channel, one to
# the middle of each quarter's two rows, and a leaf buffer in the channel
# under each row of clock pins, halfway to its tile's pin. Every level is the
# same length in the two halves, as the east half is mirrored. The wider
# buffer drives the long levels and the tile pins.
set tile_leaves {}
foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] side {-1 1} {
  set half_x [channel_between {*}$pair]
  set drive_net [clock_stage tiles_${half}_drive [expr {$centre_x + 2.0 * $side}] $hub_y $trunk_net $wide_master]
  set half_net [clock_stage tiles_$half $half_x $tile_mid_y $drive_net $wide_master]
  foreach quarter {south north} row_pair [list [lrange $pin_rows 0 1] [lrange $pin_rows 2 3]] {
    set quarter_y [expr {([lindex $row_pair 0] + [lindex $row_pair 1]) / 2}]
    set quarter_net [clock_stage tiles_${half}_$quarter $half_x $quarter_y $half_net $wide_master]
    foreach pin_y $row_pair {
      foreach iterm $sinks(tiles) {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        if {abs([$box yMin] / 1000.0 - $pin_y) < 0.01 && ($x < $centre_x) == ($half eq "west")} {
          set leaf_net [clock_stage tiles_leaf_[string map {[ _ ] _ . _} [[$iterm getInst] getName]] \
            [expr {($x + $half_x) / 2}] [expr {$pin_y - 4.0}] $quarter_net $wide_master]
          $iterm disconnect
          $iterm connect $leaf_net
          lappend tile_leaves $leaf_net
        }
      }
    }
  }
}

# register groups' drivers
foreach group [lrange $groups 1 end] {
  lassign $roots($group) x y net
  set group_net($group) [clock_stage ${group}_root $x $y $net]
  foreach iterm $sinks($group) {
    $iterm disconnect
    $iterm connect $group_net($group)
  }
}

set cts_options {-sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -sink_clustering_size 16 -sink_clustering_max_diameter 30
  -balance_levels -distance_between_buffers 60}
set tree_nets {}
foreach group [lrange $groups 1 end] {
  lappend tree_nets [$group_net($group) getName]
}

# pclk gets a tree of its own, since a slew repair would otherwise buffer
# some of its registers and leave the rest on the port
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -clk_nets $tree_nets {*}$cts_options

# srams
# Each SRAM's clock pin gets a leaf buffer of its own beside the pin, fed
# from the root of the band's tree, and is clocked sram_lag ahead of the
# registers: its inputs need 50 ps of hold, and its read path has over
# 300 ps to spare.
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

set sram_leaves {}
foreach pin $sram_pins {
  set box [$pin getBBox]
  set inst [$pin getInst]
  set side [expr {[$box xMin] < [[$inst getBBox] xMin] + 1000 ? -1 : 1}]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + 3.0 * $side}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set net [clock_stage sram_[lsearch $sram_pins $pin] $x $y $group_net(band)]
  $pin connect $net
  lappend sram_leaves $net
}
set sram_pins {}

# balance
# Every leaf of the trees is brought to a common arrival by a delay line in
# front of its driver, since the builder's trees alone spread over 120 ps
# and more within one group. Arrivals are the mean late arrival of a leaf's
# sinks at SS. A tile's registers are reached its own insertion after its
# clock pin, as its timing view gives it. The exchange centre is clocked
# later by centre_lead, which the request path from the tiles' output
# registers takes and the centre's short paths back to the tiles can give.
# Run r11 met setup on that request by 12 ps with the centre 87 ps behind the
# tiles' registers once extracted, and its paths out of the centre had 136 ps
# to spare.
# The target is the later of the tiles' registers and the given percentile of
# the register leaves, and leaves later than it are left as they are.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set stage_delay 24.0
set centre_lead 85.0
set sram_lag 40.0
set target_percentile 0.97

proc tile_insertion {role} {
  set file [open $::env(TILE_VIEWS)/[set ::tile]_$role.clock]
  set values [read $file]
  close $file
  return $values
}
set tile_late [dict get [tile_insertion slow] late_mean_ps]
# The port registers are held to the mean arrival of every clk sink, which
# the centre's lead raises. In run r12 their mean came out 25 ps before it
# at SS once extracted (527 against 552 ps), so they are aimed that much later.
set port_lag 25.0
set offsets [dict create tiles [expr {-$tile_late}] srams [expr {-$sram_lag}] ports $port_lag band 0.0 centre $centre_lead core 0.0]

# Extraction clocks every group earlier than the global-route estimate, and
# the wire-heavy H-tree most. These are the mean differences by group at SS
# in run r17, between this stage's report and the final one. Run r11's
# figures, on which r12 to r17 were balanced, had the ports 13 ps, the
# centre 11 ps and the core 9 ps from them.
set estimate_excess [dict create tiles 74.8 srams 11.0 ports 39.0 band 18.7 centre 45.4 core 40.4]

# sinks on a net that also feeds buffers get a leaf buffer of their own
proc split_mixed_nets {root} {
  global block
  set nets [list $root]
  set index 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr buffers
      } else {
        lappend sinks $iterm
      }
    }
    if {$buffers && [llength $sinks]} {
      set x 0.0
      set y 0.0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix / 1000.0}]
        set y [expr {$y + $iy / 1000.0}]
      }
      set count [llength $sinks]
      set leaf [clock_stage split_[$net getName] [expr {$x / $count}] [expr {$y / $count}] $net]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
      }
    }
  }
}

foreach group [lrange $groups 1 end] {
  split_mixed_nets $group_net($group)
}

# A leaf that reaches a sink far from its driver gives that sink a slow edge.
# In run r12 one leaf ran 125 um to egress/m_axis_tlast, whose clock pin then
# had a slew of 64 ps at TT. Each such sink gets a leaf buffer beside it,
# shared by the net's far sinks within reach of it. The check runs after the
# split above, since a split leaf sits at the centre of its sinks. A leaf that
# has to pass an sram is routed around it: in run r18 a split leaf east of
# buffer 0 clocked four registers on its west side, 38 um away, at 101.7 ps
# of slew at TT.
set far_limit 40.0
set near_reach 10.0
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc passes_sram {x0 y0 x1 y1} {
  global sram_boxes
  foreach box $sram_boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) < $left && max($x0, $x1) > $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}
set far_sinks 0
set near_buffers 0
foreach group [lrange $groups 1 end] {
  foreach net [leaf_nets $group_net($group)] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set near {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 <= $far_limit \
        && ![passes_sram $x $y $driver_x $driver_y]} {
        continue
      }
      set near_net ""
      foreach item $near {
        lassign $item near_x near_y candidate
        if {(abs($x - $near_x) + abs($y - $near_y)) / 1000.0 <= $near_reach} {
          set near_net $candidate
          break
        }
      }
      if {$near_net eq ""} {
        set near_net [clock_stage near_$near_buffers [expr {$x / 1000.0}] [expr {$y / 1000.0 + 1.0}] $net]
        lappend near [list $x $y $near_net]
        incr near_buffers
      }
      $iterm disconnect
      $iterm connect $near_net
      incr far_sinks
    }
  }
}
puts "clock: $far_sinks sinks more than $far_limit um from their leaf driver or behind an sram get $near_buffers buffers of their own"

# A leaf that kept some sinks beside its new buffers feeds both, and the
# balance below delays leaves only. In run r19 the near sinks of eight such
# leaves got no delay stages, and 28 stream port registers came up to 82 ps
# before the mean at SS. Those sinks get a leaf of their own as well.
foreach group [lrange $groups 1 end] {
  split_mixed_nets $group_net($group)
}

# Arrivals come from global routes: estimated from placement on M5 alone,
# leaves that the router takes to M6 and M7 moved by up to 60 ps.
set_global_routing_layer_adjustment [join $layers -] $routing_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

set leaves {}
foreach net $tile_leaves {
  lappend leaves [list tiles $net [[$net getFirstOutput] getInst]]
}
foreach net $sram_leaves {
  lappend leaves [list srams $net [[$net getFirstOutput] getInst]]
}
foreach group [lrange $groups 1 end] {
  foreach net [leaf_nets $group_net($group)] {
    if {$net in $sram_leaves} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $group $net [$iterm getInst]]
      }
    }
  }
}

proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# The stages stand on one spot until legalised, which lengthens their wires.
proc reroute_clock {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# delay stages taken back from in front of a driver, as far as it has them
proc remove_delay {driver stages} {
  global block
  set removed 0
  while {$removed < $stages} {
    set input [$driver findITerm A]
    set net [$input getNet]
    set stage [[$net getFirstOutput] getInst]
    if {![string match clk_delay_* [$stage getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream [[$stage findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $input connect $upstream
    incr removed
  }
  return $removed
}

# delay in front of a driver, in buffer stages placed at the driver
proc add_delay {driver stages tag} {
  lassign [$driver getLocation] x y
  for {set i 0} {$i < $stages} {incr i} {
    set input [$driver findITerm A]
    set delay_net [clock_stage delay_[$driver getName]_${tag}_$i [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$input getNet]]
    $input disconnect
    $input connect $delay_net
  }
}

for {set round 0} {$round < 4} {incr round} {
  set normalised {}
  foreach leaf $leaves {
    lassign $leaf group net driver
    set arrival [leaf_arrival $net]
    lappend normalised [expr {$arrival - [dict get $estimate_excess $group] - [dict get $offsets $group]}]
  }
  if {$round == 0} {
    set sorted [lsort -real $normalised]
    set target [lindex $sorted [expr {int($target_percentile * ([llength $sorted] - 1))}]]
    foreach leaf $leaves value $normalised {
      if {[lindex $leaf 0] eq "tiles"} {
        set target [expr {max($target, $value)}]
      }
    }
    foreach group [concat $groups srams] {
      set values {}
      foreach leaf $leaves value $normalised {
        if {[lindex $leaf 0] eq $group} {
          lappend values $value
        }
      }
      set values [lsort -real $values]
      set last [expr {[llength $values] - 1}]
      puts [format "clock: %-6s %3d leaves, normalised arrival %.1f, %.1f, %.1f, %.1f and %.1f ps at 0, 10, 50, 90 and 100%%" $group [llength $values] \
        [lindex $values 0] [lindex $values [expr {int(0.1 * $last)}]] [lindex $values [expr {int(0.5 * $last)}]] [lindex $values [expr {int(0.9 * $last)}]] [lindex $values end]]
    }
    puts [format "clock: %d leaves from %.1f to %.1f ps, target %.1f ps" [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
  }
  # what every leaf of a group lacks goes in front of the group's root once
  set added 0
  global_route -start_incremental
  if {$round == 0} {
    foreach group [lrange $groups 1 end] {
      set least 1e9
      foreach leaf $leaves value $normalised {
        if {[lindex $leaf 0] eq $group} {
          set least [expr {min($least, $target - $value)}]
        }
      }
      set stages [expr {int(floor($least / $stage_delay))}]
      add_delay [$block findInst clk_${group}_root] $stages root
      incr added $stages
    }
    puts "clock: $added delay stages at the group roots"
    reroute_clock
    continue
  }
  foreach leaf $leaves value $normalised {
    lassign $leaf group net driver
    set stages [expr {int(floor(($target - $value) / $stage_delay + 0.5))}]
    if {$stages > 0} {
      add_delay $driver $stages $round
      incr added $stages
    } elseif {$stages < 0} {
      incr added [remove_delay $driver [expr {-$stages}]]
    }
  }
  puts "clock: round $round added $added delay stages"
  reroute_clock
  if {!$added} {
    break
  }
}

source flow/clock_report.tcl
report_clock_groups $reports/5_1_cts_clock.txt
grt::clear_route_guides
estimate_parasitics -placement

# For this stage's repairs the H-tree is derated by 0.85, on top of the
# constraints' own derates, which brings its excess over extraction in run
# r11 (73 ps at the tiles' pins) down to the registers' mean (37 ps). Run r17
# measured 74.8 and 36.8 ps. Without it, hold from the tiles into the top
# reads 36 ps too good.
set h_tree_cells [get_cells clk_tiles_*]
set h_tree_nets [get_nets clk_tiles_*]
foreach {side derate} {early 0.95 late 1.05} {
  set_timing_derate -$side -cell_delay [expr {0.85 * $derate}] $h_tree_cells
  set_timing_derate -$side -net_delay [expr {0.85 * $derate}] $h_tree_nets
}

# Leaves of one group moved apart by up to 40 ps from estimate to extraction
# in run r11, and the later stages repair on the estimate, so hold is
# repaired here with a wider margin.
set hold_margin 25.0

# Hold on scan paths between groups sees the groups' estimate errors, and
# into the centre its lead too. In run r12 nine such paths missed hold by up
# to 15 ps at FF once extracted, so their capturing flops get a wider margin
# here: 30 ps more into the centre and 15 ps more elsewhere.
foreach group $groups {
  foreach iterm $sinks($group) {
    set group_of([[$iterm getInst] getName]) $group
  }
}
set crossing_pins(centre) {}
set crossing_pins(other) {}
foreach group [lrange $groups 1 end] {
  foreach iterm $sinks($group) {
    set inst [$iterm getInst]
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
      continue
    }
    set driver [[$scan_input getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      continue
    }
    set source [[$driver getInst] getName]
    if {![info exists group_of($source)] || $group_of($source) eq $group} {
      continue
    }
    lappend crossing_pins([expr {$group eq "centre" ? "centre" : "other"}]) [$inst getName]/CLK
  }
}

# The stream inputs' hold is decided by the port registers' clock against the
# reference of the port delays. In run r17 these registers came out of the
# tree stage's 25 ps margin with 2.7 ps at FF once extracted, and a second
# routing of one netlist read up to 5.5 ps less on such a path, so they are
# repaired here with a margin 15 ps wider.
set crossing_pins(stream) {}
foreach name [port_registers s_axis_*] {
  lappend crossing_pins(stream) $name/CLK
}
# A tile's view has one table for each output arc, and write_timing_model
# makes it slower than the tile's shortest path: at FF 219.3 ps from clk to
# exchange_out_index[3] where the tile's own paths take 202.8 to 211.9 ps. In
# run r18 flat timing read 13.3 ps of hold miss at FF from tile 9 into the
# centre's in_index, where the views read 2.5 ps to spare. The top's flops
# that a tile output reaches through logic alone are repaired here with a
# margin 25 ps wider. The error is the same at every output, so every
# output counts: in run r20 flat timing read 7.1 ps of hold miss at FF from
# tile 15's failed_count into register_file, whose flops had no wider margin.
set crossing_pins(tile_outputs) {}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend crossing_pins(tile_outputs) [$inst getName]/CLK
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set crossing_pins(tile_outputs) [lsort -unique $crossing_pins(tile_outputs)]

# A flop of several kinds takes the widest margin. In run r20 the flops that
# end the chains, fed by a tile's scan output, took the 15 ps of the scan
# paths between groups in place of 25 ps, and flat timing read 1.4 ps of
# hold miss at FF there.
set extra_of {}
foreach {kind extra} {tile_outputs 25.0 centre 30.0 other 15.0 stream 15.0} {
  puts "clock: [llength $crossing_pins($kind)] flops ($kind), hold margin $extra ps wider"
  foreach name $crossing_pins($kind) {
    if {![dict exists $extra_of $name] || [dict get $extra_of $name] < $extra} {
      dict set extra_of $name $extra
    }
  }
}
dict for {name extra} $extra_of {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "clock: no pin $name"
  }
  set_clock_uncertainty -hold [expr {10.0 + $extra}] $pin
}

# The repairs from here on leave the nets of both trees alone, so that the
# balanced arrivals hold. In run r12 a slew repair after the tree stage put
# a buffer on pclk in front of all but three of its registers.
set clock_nets [list $clk_net [[$block findBTerm pclk] getNet]]
set fixed 0
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  $net setDoNotTouch 1
  incr fixed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend clock_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "clock: $fixed clock nets left alone by the repairs"

# long data wires
# With the stock margins the centre's long nets left 29 pins above the 320 ps
# slew limit after detailed routing, and 3 at a margin of 20%, so they are
# buffered here, before routing, against a limit 30% lower.
repair_design -slew_margin 30 -cap_margin 30
