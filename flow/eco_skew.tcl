source flow/backend.tcl

load_stage 5_4_eco
foreach corner $corners {
  read_spef -corner $corner $out/5_3_route.spef
}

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
report_corners 5_4_eco_skew
write_db $out/5_4_eco.odb
