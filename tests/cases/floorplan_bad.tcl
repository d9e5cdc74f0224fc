# A placed tile with a word input on the south edge and one flop that is not a
# scan flop, which flow/check/floorplan.tcl must refuse.
source flow/load.tcl
load_design 4_1_global
set block [ord::get_db_block]

place_pin -pin_name {word_data[0]} -layer M5 -location {10 0} -pin_size {0.024 0.2} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set name [$flop getName]
set nets {}
foreach pin {D CLK QN} {
  dict set nets $pin [[$flop findITerm $pin] getNet]
}
set location [$flop getLocation]
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
dict for {pin net} $nets {
  [$plain findITerm $pin] connect $net
}
$plain setLocation {*}$location
$plain setPlacementStatus PLACED

file mkdir $out/bad
write_db $out/bad/4_1_global.odb
