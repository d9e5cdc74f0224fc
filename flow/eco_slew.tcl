source flow/backend.tcl

load_stage 5_4_eco $out/5_3_route.spef

# Slew repair by threshold voltage: the driver of each net with a pin over
# its slew limit takes its SLVT twin, whose stronger output shares the
# footprint and pins, so the routed wires stay. The few pins left over the
# limit after routing sit on long nets that the repair at global route read
# as within it.
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -no_line_splits
  }
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

set db [ord::get_db]
set swaps 0
for {set round 0} {$round < 5} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "eco: no pin $name"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
  set swapped 0
  foreach name [lsort -unique $drivers] {
    set cell [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem] || [$db findMaster ${stem}SL] eq "NULL"} {
      continue
    }
    replace_cell $name ${stem}SL
    puts "eco: $name $cell to ${stem}SL for slew"
    incr swapped
  }
  incr swaps $swapped
  if {!$swapped} {
    break
  }
}
set left [llength [slew_violators]]
puts "eco: $swaps threshold-voltage swaps for slew, $left pins left over the limit"
report_corners 5_4_eco_slew
write_db $out/5_4_eco.odb
