name,figure,value
fec_tile,bench_latency_cycles,261
fec_tile,bench_latency_spread_cycles,0
fec_tile,bench_throughput_gbps,111.533
fec_tile,cell_area_um2,5651.65
fec_tile,core_area_um2,8917.42
fec_tile,die_area_um2,9345.84
fec_tile,excepted_endpoints,0
fec_tile,exceptions,2
fec_tile,hold_slack_ns,0.009867
fec_tile,period_ns,1
fec_tile,power_mw,7.58048
fec_tile,setup_slack_ns,0.012532
fec_tile,synth_cells,38682
fec_tile,timed_endpoints,19416
fec_tile,wire_length_um,182390
