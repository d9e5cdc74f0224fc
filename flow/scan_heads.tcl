# A flop on a scan_in port is a port register, and port registers must lie
# within the port skew limit of each other. The exchange centre is clocked
# centre_lead later than the rest, and a head far from its scan_in pin leaves
# the input half a period for a wire across the die. So every chain begins on
# its flop nearest the scan_in pin, outside the centre, of the head's edge and
# outside any synchronizer, which moves to the head of the chain.
set block [ord::get_db_block]

proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc scan_next {inst} {
  set sinks [scan_sinks [[$inst findITerm QN] getNet]]
  if {[llength $sinks] > 1} {
    error "scan: [$inst getName] drives [llength $sinks] scan inputs"
  }
  return [lindex $sinks 0]
}

proc clock_net {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  set net [$pin getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return [$net getName]
}

# a flop whose data comes from a flop of another clock, or that feeds one
proc crosses_clocks {inst} {
  set clock [clock_net $inst]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] && [clock_net [$driver getInst]] ne $clock} {
    return 1
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock] \
      && [[$iterm getMTerm] getName] ne "SI" && [clock_net $sink] ne $clock} {
      return 1
    }
  }
  return 0
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set head [lindex [scan_sinks [$bterm getNet]] 0]
  if {$head eq "" || [[[$head getInst] getMaster] isBlock]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set head_cell [$head getInst]
  set edge [string range [[$head_cell getMaster] getName] 0 3]

  # the flops up to the chain's first tile
  set chosen ""
  set nearest 1e18
  set previous ""
  set current $head
  while {$current ne "" && ![[[$current getInst] getMaster] isBlock]} {
    set cell [$current getInst]
    set next [scan_next $cell]
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest && $next ne "" && ![[[$next getInst] getMaster] isBlock] \
      && ![string match exchange_centre/* [$cell getName]] \
      && [string match $edge* [[$cell getMaster] getName]] && ![crosses_clocks $cell] \
      && ($previous eq "" || ![crosses_clocks $previous])} {
      set chosen $current
      set nearest $distance
    }
    set previous $cell
    set current $next
  }
  if {$chosen eq ""} {
    error "scan: no flop outside the centre to begin chain [$bterm getName]"
  }
  if {$chosen eq $head} {
    puts "scan: [$bterm getName] begins on [$head_cell getName] as stitched"
    continue
  }

  # head net to the chosen flop, the chosen flop ahead of the old head, and
  # the chosen flop's successor onto its predecessor
  set chosen_cell [$chosen getInst]
  set head_net [$head getNet]
  set chosen_net [$chosen getNet]
  set after [scan_next $chosen_cell]
  if {$after eq ""} {
    error "scan: [$chosen_cell getName] ends chain [$bterm getName]"
  }
  set after_net [$after getNet]
  $chosen disconnect
  $chosen connect $head_net
  $head disconnect
  $head connect $after_net
  $after disconnect
  $after connect $chosen_net
  puts [format "scan: %s begins on %s in place of %s, %.1f um from the pin" [$bterm getName] [$chosen_cell getName] \
    [$head_cell getName] [expr {$nearest / 1000.0}]]
}
