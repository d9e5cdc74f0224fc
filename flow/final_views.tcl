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

# The model takes its input checks at a sharp edge and has no slew limit of
# its own, so nothing held the nets into a tile to one. In run r18 a net of
# 200 um reached tile 12's exchange_grant at 614 ps, which the top's views
# read at no cost and flat timing at 100 ps more. Every input gets a limit,
# which the parent's repair and sign-off then hold.
set input_slew_limit 80.0
set file [open $views/${design}_$role.lib]
set text [read $file]
close $file
set count [regsub -all {(\n *)direction : input;} $text "\\1direction : input;\\1max_transition : $input_slew_limit;" text]
if {!$count} {
  error "views: no input pins in the model"
}
set file [open $views/${design}_$role.lib w]
puts -nonewline $file $text
close $file

# clock insertion from the clk pin to the registers, which a parent's tree
# allows for at this pin
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
  }
}
if {![llength $late]} {
  error "views: no clocked register pins"
}
set file [open $views/${design}_$role.clock w]
foreach name {late early} {
  set values [lsort -real [set $name]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $file [format "%s_min_ps %.1f" $name [lindex $values 0]]
  puts $file [format "%s_mean_ps %.1f" $name [expr {$sum / [llength $values]}]]
  puts $file [format "%s_max_ps %.1f" $name [lindex $values end]]
}
close $file
