source flow/load.tcl
load_design 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# rails on M1 and M2, M5 straps over the band and the strips, M6 and M7 straps
# over the whole die, and an M8 and M9 mesh. Each pair of neighbouring layers
# is joined on its own: a via stack from M5 straight to M8 leaves M6 and M7
# pads as tall as the M8 strap, above the deck's 640 nm for M6, with V7 cuts
# at the edge of a 54 nm M7 pad.
set m6_width 0.288
set m7_width 0.544
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$top_strap_pitch / 2 - $m6_width}] \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]

# The M6 straps fall where they may in the channels, and in the channel under
# the top tile row both VDD straps land on its edges, so its M5 straps there had
# no via up. Every channel and the band's floor get their own VDD and VSS M6
# pair, centred between two straps of the regular set.
set block [ord::get_db_block]
set core_bottom [expr {[[$block getCoreArea] yMin] / 1000.0}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tile $sram]} {
    set box [$inst getBBox]
    dict set rows [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
  }
}
set row_bottoms [lsort -real [dict keys $rows]]
set pair_separation 1.8
set half_pitch [expr {$top_strap_pitch / 2}]
foreach lower [lrange $row_bottoms 0 end-1] upper [lrange $row_bottoms 1 end] {
  set centre [expr {([dict get $rows $lower] + $upper) / 2}]
  set gap [expr {$core_bottom + $half_pitch * round(($centre - $core_bottom) / $half_pitch)}]
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$pair_separation - $m6_width}] \
    -pitch $top_strap_pitch -offset [expr {$gap - $pair_separation / 2 - $core_bottom}] -number_of_straps 1
}

# Rails in the gaps between the srams are fed from one side only, and the
# regular set leaves a VDD strap up to 7 um from their cells. Each gap gets a
# VDD strap at every midpoint of the regular set.
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set sram_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend sram_edges [list [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] xMax] / 1000.0}]]
  }
}
set sram_edges [lsort -real -index 0 $sram_edges]
foreach left [lrange $sram_edges 0 end-1] right [lrange $sram_edges 1 end] {
  set first [expr {ceil(([lindex $left 1] + $macro_halo - $core_left) / $half_pitch)}]
  set last [expr {floor(([lindex $right 0] - $macro_halo - $core_left) / $half_pitch)}]
  if {$last >= $first} {
    add_pdn_stripe -grid core -layer M5 -nets VDD -width $top_strap_width -pitch $half_pitch \
      -offset [expr {$first * $half_pitch}] -number_of_straps [expr {int($last - $first) + 1}]
  }
}

# Every M5 strap above lies on a grid of a quarter pitch, and no VSS strap
# of the regular set falls beside an sram's halo. In run r18 the rows at the
# west end of the gap between buffers 0 and 1 were 8 um from VSS and read 2.64%
# of drop. Each side of an sram that faces rows gets a VSS strap half a grid
# step off that grid, just outside the halo.
set quarter [expr {$top_strap_pitch / 4}]
set clearance 0.5
foreach edges $sram_edges {
  lassign $edges sram_left sram_right
  set west [expr {floor(($sram_left - $macro_halo - $clearance - $core_left - $quarter / 2) / $quarter)}]
  set east [expr {ceil(($sram_right + $macro_halo + $clearance - $core_left - $quarter / 2) / $quarter)}]
  foreach step [list $west $east] {
    set offset [expr {$step * $quarter + $quarter / 2}]
    set x [expr {$core_left + $offset}]
    set blocked 0
    foreach other $sram_edges {
      if {$x > [lindex $other 0] - $macro_halo && $x < [lindex $other 1] + $macro_halo} {
        set blocked 1
      }
    }
    if {!$blocked} {
      add_pdn_stripe -grid core -layer M5 -nets VSS -width $top_strap_width -pitch $top_strap_pitch \
        -offset $offset -number_of_straps 1
      puts [format "pdn: VSS strap at x %.3f beside an sram" $x]
    }
  }
}

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$top_strap_pitch / 2 - $m7_width}] \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the kit's default V5 to V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M5 straps are their supply pins
define_pdn_grid -name tiles -macro -cells $tile -voltage_domains Core -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M6} -cut_pitch {0.078 0.078}

# srams: M5 straps across the M4 supply pins
define_pdn_grid -name srams -macro -cells $sram -voltage_domains Core -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $top_strap_width -spacing 0.072 -pitch $tile_strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
check_supply

# feed points for drop analysis: on every M9 strap of a rail that passes under
# one of its bumps' pads, at the pad's centre row
set block [ord::get_db_block]
set die [$block getDieArea]
set sources [open $out/power_sources.toml w]
foreach net {VDD VSS} offset [list 0.0 [expr {$bump_pitch / 2}]] {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
  }
  set straps [lsort -unique -real $straps]
  for {set y [expr {$bump_pitch / 2 + $offset}]} {$y < [$die yMax] / 1000.0} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch / 2 + $offset}]} {$x < [$die xMax] / 1000.0} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $sources

write_db $out/3_pdn.odb
