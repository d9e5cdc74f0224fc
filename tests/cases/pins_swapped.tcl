# A placed tile with the pins of word_data[0] and word_flag[0] swapped, on the
# right edge and layer, which flow/check/floorplan.tcl must refuse by the pin
# file alone.
source flow/load.tcl
load_design 4_1_global
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] yMax] / 1000.0}]

set first {word_data[0]}
set second {word_flag[0]}
foreach name [list $first $second] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  dict set places $name [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}
place_pin -pin_name $first -layer M5 -location [list [dict get $places $second] $height] -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name $second -layer M5 -location [list [dict get $places $first] $height] -pin_size {0.024 0.2} -force_to_die_boundary

file mkdir $out/bad_pins
write_db $out/bad_pins/4_1_global.odb
