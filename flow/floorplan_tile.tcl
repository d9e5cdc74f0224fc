source flow/load.tcl

read_technology
read_timing_views $timing_corner
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC)

# synthesis buffers go, the placer buffers for its own wires
remove_buffers

source flow/scan_swap.tcl

# outline
# The outline was sized from the synthesized cell area at the target utilization,
# so that four columns and four rows of tiles, their channels, the north band and
# the south strip fill a die of the target aspect. It is frozen in the pin file's
# die line since the top was planned around it. The size that the current netlist
# would give is reported beside it.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1e6}]
set margin_x [expr {3 * $channel + 2 * $array_margin + 2 * $top_inset}]
set margin_y [expr {5 * $channel + $strip_height + $band_height + 2 * $top_inset}]
set excess [expr {$die_aspect * $margin_y + 4 * $die_aspect * 2 * $tile_inset - 4 * 2 * $tile_inset - $margin_x}]

set core_area [expr {$cell_area / $tile_utilization}]
foreach pass {1 2} {
  set core_width [expr {($excess + sqrt($excess ** 2 + 16 * 4 * $die_aspect * $core_area)) / 8}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set core_area [expr {($cell_area + $taps * $tap_area) / $tile_utilization}]
}

# a width of 4 mod 8 sites puts the pins of mirrored copies on the top's tracks
set sites [expr {8 * round(($core_width + 2 * $tile_inset) / $site_width / 8.0 - 0.5) + 4}]
set sized_width [expr {$sites * $site_width}]
set sized_height [expr {round(($core_height + 2 * $tile_inset) / $row_height) * $row_height}]

source flow/pin_file.tcl
lassign [dict get [read_pin_file $::env(PINS)] die] width height
set frozen_core [expr {($width - 2 * $tile_inset) * ($height - 2 * $tile_inset)}]
puts [format "floorplan: sized for %.1f%%: %.3f x %.3f um, frozen: %.3f x %.3f um at %.1f%%" \
  [expr {100 * $tile_utilization}] $sized_width $sized_height $width $height \
  [expr {100 * ($cell_area + $taps * $tap_area) / $frozen_core}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $tile_inset $tile_inset [expr {$width - $tile_inset}] [expr {$height - $tile_inset}]]
source $platform/openRoad/make_tracks.tcl

# pins
# Every port takes its edge, layer and place from the tile's pin file.
suppress_message PPL 70
place_pins_from_file $::env(PINS)

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: [expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}

# taps
# Every row gets taps, short ones too, so that no cell is beyond the tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -row_min_width 0

report_area $reports/2_floorplan_area.txt
puts [format "floorplan: tile %.3f x %.3f um, %s" $width $height [exec cat $reports/2_floorplan_area.txt]]
write_db $out/2_floorplan.odb
