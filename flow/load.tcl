source flow/settings.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_technology {} {
  global tech_lef cell_lefs sram_lef design tile
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$design ne $tile} {
    read_lef $sram_lef
    read_lef $::env(TILE_VIEWS)/$tile.lef
  }
}

proc read_timing_views {corner} {
  global sram_lib design tile platform corner_roles
  source $platform/liberty_suppressions.tcl
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  if {$design ne $tile} {
    read_liberty $sram_lib
    read_liberty $::env(TILE_VIEWS)/${tile}_[dict get $corner_roles $corner].lib
  }
}

# an SDC query that matches nothing stops the stage
proc read_constraints {sdc} {
  set ::sdc_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_logged
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::sdc_misses $message
    }
    ::sta::sta_warn_logged $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_logged ::sta::sta_warn
  if {$failed} {
    error "$sdc: $message"
  }
  if {[llength $::sdc_misses]} {
    error "$sdc: [llength $::sdc_misses] queries match nothing: [join $::sdc_misses {; }]"
  }
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # the platform's clock estimate is 51 ohm/um, and the tree will run on M5 at 19
  set_wire_rc -clock -layer M5
}

proc load_design {stage} {
  global out
  read_technology
  read_db $out/$stage.odb
}

proc report_area {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set report_file [open $file w]
  puts $report_file [format "core_area_um2 %.1f" $core_area]
  puts $report_file [format "cell_area_um2 %.1f" $cell_area]
  puts $report_file [format "macro_area_um2 %.1f" $macro_area]
  puts $report_file "cells $cells"
  puts $report_file [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report_file
}

# every supply pin on a supply net, and each net a connected grid. Cells that
# are only globally placed sit off their rails, so then the grid alone is checked.
proc check_supply {{legal 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supply: [llength $open] supply pins on no net: [lrange $open 0 19]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supply: every supply pin connected, VDD and VSS grids pass"
}

# a tile's number, from the ties on its tile_index pins
proc tile_number {inst} {
  set number 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set net [[$inst findITerm "tile_index\[$bit\]"] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match TIEHI* $driver]} {
      incr number [expr {1 << $bit}]
    } elseif {![string match TIELO* $driver]} {
      error "[$inst getName]: tile_index\[$bit\] is not tied"
    }
  }
  return $number
}
