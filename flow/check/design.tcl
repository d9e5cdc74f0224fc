source flow/load.tcl

set stage $::env(CHECK_STAGE)
read_technology
read_timing_views $timing_corner
read_db $out/$stage.odb
set block [ord::get_db_block]
set failures {}

# constraints: read_constraints stops on a query that matches nothing
if {[catch {read_constraints $::env(SDC)} message]} {
  lappend failures "sdc: $message"
}

# unconstrained endpoints, unclocked registers, loops
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  lappend failures "timing: [lindex $problem 0] [lrange $problem 1 10]"
}

# ports without a delay, clocks and asynchronous inputs aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach problem [sta::check_timing_cmd 1 1 0 0 0 0 0] {
  foreach port [lrange $problem 1 end] {
    if {$port ni $clock_ports && $port ni $asynchronous_inputs} {
      lappend failures "timing: [lindex $problem 0] $port"
    }
  }
}

# macros: placed and fixed, inside the core, on the row and site grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {($y - [$core yMin]) % round($row_height * 1000) || ($x - [$core xMin]) % round($site_width * 1000)} {
    lappend failures "macro: $name is off the row and site grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# legal cells, once detailed placement has run
if {$stage ne "4_1_global"} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }
}

# SLVT share of the standard cells, fill left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 1.0}]
puts [format "check: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
  lappend failures [format "slvt: %.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# supply
if {[catch {check_supply [expr {$stage ne "4_1_global"}]} message]} {
  lappend failures $message
}

puts "check: $design $stage, [llength $macros] macros"
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: design checks fail"
  exit 1
}
puts "check: pass design checks"
