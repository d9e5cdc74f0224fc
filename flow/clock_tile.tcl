# balance
# The builder balances the register tree and each gated tree on its own. In
# run r16 their leaves spread from 272 ps (the decode bank's gated trees) to
# 323 ps (the register tree's leaves at the flip list and commit control) at
# SS once extracted, 49 ps of skew. Every leaf is brought to a common arrival
# by buffer stages in front of its driver, judged on global routes.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stage_delay 20.0
set target_percentile 0.95
set_propagated_clock [all_clocks]

proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# leaves drive registers and no buffer
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $net [$driver getInst]]
  }
}

# A stage and its net get plain names of their own, since a netlist
# reader takes an instance and a net of one name as a clash.
set delay_stages 0
proc add_delay {driver stages} {
  global block delay_master delay_stages
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $stages} {incr index} {
    set input [$driver findITerm A]
    set stage [odb::dbInst_create $block $delay_master clk_delay_$delay_stages]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block clk_delay_${delay_stages}_net]
    incr delay_stages
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
    $input disconnect
    $input connect $net
  }
}

proc remove_delay {driver stages} {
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

set_global_routing_layer_adjustment [join $layers -] $routing_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  foreach leaf $leaves {
    lappend arrivals [leaf_arrival [lindex $leaf 0]]
  }
  set sorted [lsort -real $arrivals]
  set last [expr {[llength $sorted] - 1}]
  if {$round == 0} {
    set target [lindex $sorted [expr {int($target_percentile * $last)}]]
  }
  puts [format "clock: round %d, %d leaves from %.1f to %.1f ps, median %.1f, target %.1f ps" $round \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$last / 2}]] $target]

  set added 0
  global_route -start_incremental
  foreach leaf $leaves arrival $arrivals {
    set driver [lindex $leaf 1]
    set stages [expr {int(floor(($target - $arrival) / $stage_delay + 0.5))}]
    if {$stages > 0} {
      add_delay $driver $stages
      incr added $stages
    } elseif {$stages < 0} {
      incr added [remove_delay $driver [expr {-$stages}]]
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "clock: round $round added or removed $added delay stages"
  if {!$added} {
    break
  }
}

# A stage moves a leaf by about 20 ps, and the RVT twin of its buffer by
# about 8 ps, which trims what is left within a stage.
set trimmed 0
foreach leaf $leaves {
  set driver [lindex $leaf 1]
  if {[leaf_arrival [lindex $leaf 0]] < $target - 4.0} {
    $driver swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$driver getMaster] getName]]]
    incr trimmed
  }
}
estimate_parasitics -global_routing

set arrivals {}
foreach leaf $leaves {
  lappend arrivals [leaf_arrival [lindex $leaf 0]]
}
set sorted [lsort -real $arrivals]
puts [format "clock: balanced, %d leaf buffers trimmed, %d leaves from %.1f to %.1f ps, target %.1f ps" \
  $trimmed [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
grt::clear_route_guides
