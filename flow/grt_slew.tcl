source flow/backend.tcl

load_stage 5_2_grt
if {![grt::have_routes]} {
  error "grt: 5_2_grt.odb holds no global routes"
}

# At the top, setup repair and the incremental routes of the global route
# stage left two nets of the north band at 405 ps, over the slew limit, so
# slew is repaired once more on the final global routes. In run r17 a repair
# to the limit itself left one pin at 321.5 ps once extracted, so long nets
# are buffered here against a limit 20% lower. In run r18 the incremental
# routes after one such repair left two pins of the exchange centre at
# 370 ps, and the buffers cost 19 ps of setup, so the repair, a setup repair
# and the incremental routes go round until the routes leave no pin over
# the limit itself.
estimate_parasitics -global_routing
for {set round 0} {$round < 3} {incr round} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing {*}$setup_repair
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_2_congestion_slew.rpt
  global_connect
  estimate_parasitics -global_routing
  set over [sta::max_slew_violation_count]
  puts "grt: slew round $round, $over pins over the limit"
  if {!$over} {
    break
  }
}

report_corners 5_2_grt_slew
report_check_types -max_slew -violators
report_check_types -max_slew -max_capacitance
write_db $out/5_2_grt.odb
