source flow/load.tcl

read_technology
read_timing_views $timing_corner
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC)

# synthesis buffers go, the placer buffers for its own wires
remove_buffers

source flow/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tile_master [$db findMaster $tile]
set sram_master [$db findMaster $sram]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]

# grids: tile corners on M4 and M5 tracks and on the rows
set x_grid 0.432
set y_grid 2.16
proc down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# outline
# The tile array sets the width, the target aspect the height. What is left
# above the array and its channels is the north band.
set column_pitch [down [expr {$tile_width + $channel}] $x_grid]
set row_pitch [down [expr {$tile_height + $channel}] $y_grid]
set array_left [up [expr {$top_inset + $array_margin}] $x_grid]
set array_bottom [up [expr {$top_inset + $strip_height + $channel}] $y_grid]
set width [up [expr {$array_left + 3 * $column_pitch + $tile_width + $array_margin + $top_inset}] $site_width]
set height [expr {round($width / $die_aspect / $row_height) * $row_height}]
set array_top [expr {$array_bottom + 3 * $row_pitch + $tile_height}]
set band_bottom [up [expr {$array_top + $row_pitch - $tile_height}] $y_grid]
set band [expr {$height - $top_inset - $band_bottom}]
if {$band < $sram_height + 2 * $macro_halo} {
  error "floorplan: a band of $band um does not hold the SRAMs"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $top_inset $top_inset [expr {$width - $top_inset}] [expr {$height - $top_inset}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, band %.2f um, channels %.3f x %.3f um" \
  $width $height $band [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]

# tiles
# Tile t sits in column t[3:2] under its lanes, in row t[1:0] from the band
# down, and reads t from the ties on its tile_index pins. The east half is
# mirrored so that every exchange port faces the vertical centre channel.

set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set number [tile_number $inst]
  set column [expr {$number >> 2}]
  set row [expr {$number & 3}]
  set x [expr {$array_left + $column * $column_pitch}]
  set y [expr {$array_bottom + (3 - $row) * $row_pitch}]
  set orientation [expr {$column < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend macros $inst
}

# srams
# The three frame buffers stand upright at the band's floor. Buffer 0 faces
# west and buffer 1 faces west too, into the gap between them, which lies on
# the die's centre line so that the band's widest cut crosses logic and not an
# SRAM. Buffer 2, mirrored, stands back to back with buffer 1 and faces east.
set buffers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend buffers [list [$inst getName] $inst]
  }
}
set buffers [lsort -index 0 -dictionary $buffers]
if {[llength $buffers] != 3} {
  error "floorplan: [llength $buffers] frame buffers, not 3"
}
set left [expr {$width / 2 - $sram_gap / 2 - $sram_width}]
set sram_y [up [expr {$band_bottom + $macro_halo}] $y_grid]
set places [list \
  [list $left R0] \
  [list [expr {$left + $sram_width + $sram_gap}] R0] \
  [list [expr {$left + 2 * $sram_width + $sram_gap + 2 * $macro_halo}] MY]]
foreach item $buffers place $places {
  lassign $place x orientation
  set inst [lindex $item 1]
  place_macro -macro_name [$inst getName] -location [list [up $x $x_grid] $sram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend macros $inst
}

# keep-outs
set margin [expr {round($macro_halo * 1000)}]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# rows under the srams
# The core grid leaves out the rail on the edge of an sram's halo, and that
# rail also feeds the row just below the halo, whose cells then drew their
# current along M1 and M2 alone (3.6% drop on VSS in run r11). That row
# stops at the sram as the rows within the halo do.
set row_span [expr {round($row_height * 1000)}]
foreach inst $macros {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set low [expr {[$box yMin] - $margin - $row_span}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $low || [$row_box yMin] >= $low + $row_span
      || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    lassign [$row getOrigin] x y
    set end [$row_box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $x) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $sites $step
    }
    set start [expr {$x + $step * (($right - $x + $step - 1) / $step)}]
    set sites [expr {($end - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orientation HORIZONTAL $sites $step
    }
  }
}

# pins
# Every port takes its edge, layer and place from the top's pin file.
suppress_message PPL 70
source flow/pin_file.tcl
place_pins_from_file $::env(PINS)

set open_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr open_ports
  }
}
if {$open_ports} {
  error "floorplan: $open_ports ports have no pin"
}

# taps
# Rows stop at each keep-out, and every row gets taps, short ones too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -row_min_width 0 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_area $reports/2_floorplan_area.txt
write_db $out/2_floorplan.odb
