# arrival of clk at each group of the top's sinks, found by the root buffer
# that feeds the sink, as min, mean and max of the late arrival at SS and of
# the early arrival at FF in ps
proc net_clock_group {net} {
  global clock_group_of
  set name [$net getName]
  if {[info exists clock_group_of($name)]} {
    return $clock_group_of($name)
  }
  set group other
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clk_(ports|band|centre|core)_root$} [$inst getName] -> root]} {
      set group $root
    } elseif {[regexp {^clk_tiles_(west|east)_drive$} [$inst getName]]} {
      set group tiles
    } elseif {[string match clk_sram_* [$inst getName]]} {
      set group srams
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set group [net_clock_group [[$inst findITerm A] getNet]]
    }
  }
  set clock_group_of($name) $group
  return $group
}

proc report_clock_groups {file} {
  global clock_group_of
  array unset clock_group_of
  set block [ord::get_db_block]
  set names {tiles srams ports band centre core}
  foreach group $names {
    set late($group) {}
    set early($group) {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[$master isSequential]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set group [net_clock_group [$iterm getNet]]
    if {$group eq "other"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend late($group) [get_property $pin arrival_max_rise]
    lappend early($group) [get_property $pin arrival_min_rise]
  }
  set report [open $file w]
  puts $report "group sinks ss_min ss_mean ss_max ff_min ff_mean ff_max"
  foreach group $names {
    set line [list $group [llength $late($group)]]
    foreach values [list $late($group) $early($group)] {
      if {![llength $values]} {
        lappend line - - -
        continue
      }
      set values [lsort -real $values]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      lappend line [format %.1f [lindex $values 0]] [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [lindex $values end]]
    }
    puts $report [join $line " "]
    puts "clock: [join $line { }]"
  }
  close $report
}
