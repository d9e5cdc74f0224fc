source flow/backend.tcl

# abstract, or the timing model of one corner: several corners in one session
# would give every model the slow clock-to-output
set views $out/final
file mkdir $views
if {![info exists ::env(VIEW_CORNER)]} {
  load_design 6_final
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

set role $::env(VIEW_CORNER)
set corner [lindex $corner_roles [expr {[lsearch $corner_roles $role] - 1}]]
read_technology
source $platform/liberty_suppressions.tcl
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
if {$design ne $tile} {
  read_liberty $sram_lib
  read_liberty $::env(TILE_VIEWS)/${tile}_$role.lib
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

# the SDC leaves out the driving cell, which write_timing_model would count into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib
