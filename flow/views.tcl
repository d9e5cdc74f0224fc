source flow/load.tcl

# abstract, or the timing model of one corner: several corners in one session
# would give every model the slow clock-to-output
if {![info exists ::env(VIEW_CORNER)]} {
  load_design 4_place
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

set role $::env(VIEW_CORNER)
set corner [lindex $corner_roles [expr {[lsearch $corner_roles $role] - 1}]]
read_technology
read_timing_views $corner
read_db $out/4_place.odb
set ::timing_view 1
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$role -cell_name $design $out/${design}_$role.lib
