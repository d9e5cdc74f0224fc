source flow/backend.tcl

# one mode a session, as sign-off reads the SDC, with the extracted wires at both corners
set mode $::env(SIGNOFF_MODE)
load_design 6_final
read_corners
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

report_corners 6_final_$mode $out/6_final_$mode.timing
report_paths 6_final_$mode

if {$design ne $tile} {
  source flow/clock_report.tcl
  report_clock_groups $reports/6_final_${mode}_clock.txt
}
