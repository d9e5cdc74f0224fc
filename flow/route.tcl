source flow/backend.tcl

load_stage 5_2_grt
if {![grt::have_routes]} {
  error "route: 5_2_grt.odb holds no global routes"
}

detailed_route -output_drc $reports/5_3_route_drc.rpt -output_maze $reports/5_3_maze.log \
  \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1

set violations 0
if {[file exists $reports/5_3_route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/5_3_route_drc.rpt]]]
}
set report_file [open $reports/5_3_route_drc.txt w]
puts $report_file "violations $violations"
close $report_file
puts "route: $violations violations after detailed routing"

write_db $out/5_3_route.odb
