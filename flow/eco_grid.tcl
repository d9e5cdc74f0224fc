source flow/backend.tcl

# The top's routed database is mended in place before extraction. Each step
# finds nothing to do on a database that needs no mending.
load_stage 5_3_route
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Names of clock buffers and nets that were built from a tile's escaped
# instance name keep its backslashes, which the SPEF reader refuses.
set renamed 0
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] && [string first "\\" [$inst getName]] >= 0} {
    $inst rename [string map {"\\" ""} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[string match clk_* [$net getName]] && [string first "\\" [$net getName]] >= 0} {
    $net rename [string map {"\\" ""} [$net getName]]
    incr renamed
  }
}
puts "eco: $renamed clock names without backslashes"

# The delay stages and the trunk share their names with the nets that they
# drive, which a Verilog netlist cannot hold, so those nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clk_* $name] && [$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "eco: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed clock nets renamed apart from their drivers"

# Supply straps that the router left touching signal wires. The top's M5
# straps in the channels run on to the M6 strap at the channels' edge, and a
# tile pin on the same M5 track then has its wire against the strap's end,
# with no via there to keep. Each such strap end is cut back from the
# router's marker to the last via below or above it.
set report $reports/5_3_route_drc.rpt
if {![file exists $report]} {
  error "eco: $report is missing"
}

# markers between a supply net and a signal net on M5, in dbu
set markers {}
set lines [split [exec cat $report] \n]
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {![string match "violation type:*" $line]} {
    continue
  }
  set sources [lindex $lines [expr {$i + 1}]]
  set box [lindex $lines [expr {$i + 2}]]
  if {![regexp {net:(VDD|VSS)} $sources -> supply]} {
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> x0 y0 x1 y1 layer]} {
    error "eco: unreadable marker: $box"
  }
  if {$layer ne "M5"} {
    continue
  }
  lappend markers [list $supply [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]]
}
puts "eco: [llength $markers] supply markers on M5"

set m5 [$tech findLayer M5]
set clearance 250
set cut 0
foreach marker $markers {
  lassign $marker supply mx0 my0 mx1 my1
  foreach swire [[$block findNet $supply] getSWires] {
    set vias {}
    set strap ""
    foreach box [$swire getWires] {
      if {[$box xMax] < $mx0 || [$box xMin] > $mx1} {
        continue
      }
      if {[$box isVia]} {
        lappend vias [list [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m5 && [$box yMin] <= $my1 && [$box yMax] >= $my0} {
        set strap $box
      }
    }
    if {$strap eq ""} {
      continue
    }
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    set y0 [$strap yMin]
    set y1 [$strap yMax]
    set type [$strap getWireShapeType]
    # the end that the marker touches goes back to the nearest via, with clearance
    if {$my0 - $y0 > $y1 - $my1} {
      set end [expr {$my0 - $clearance}]
      foreach via $vias {
        if {[lindex $via 0] >= $y0 && [lindex $via 1] <= $my0} {
          set end [expr {min(max($end, [lindex $via 1]), $my0 - $clearance)}]
        }
      }
      set y1 $end
    } else {
      set end [expr {$my1 + $clearance}]
      foreach via $vias {
        if {[lindex $via 1] <= $y1 && [lindex $via 0] >= $my1} {
          set end [expr {max(min($end, [lindex $via 0]), $my1 + $clearance)}]
        }
      }
      set y0 $end
    }
    if {$y1 - $y0 < 1000} {
      error "eco: the $supply strap at ([expr {$x0 / 1000.0}], [expr {$my0 / 1000.0}]) would be cut to under 1 um"
    }
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 $type
    puts [format "eco: %s strap at x %.3f now from %.3f to %.3f um" $supply [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
    incr cut
  }
}
puts "eco: $cut strap ends cut back"
check_supply
write_db $out/5_3_route.odb
