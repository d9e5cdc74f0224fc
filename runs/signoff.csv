name,figure,value
baddeck_fec,bench_latency_cycles,261
baddeck_fec,bench_latency_spread_cycles,0
baddeck_fec,bench_throughput_gbps,111.533
baddeck_fec,cell_area_um2,5121.57
baddeck_fec,core_area_um2,264905
baddeck_fec,die_area_um2,266023
baddeck_fec,excepted_endpoints,1488
baddeck_fec,exceptions,8
baddeck_fec,hold_slack_ns,0.001325
baddeck_fec,max_delays_ns,1
baddeck_fec,period_ns,1
baddeck_fec,power_mw,173.403
baddeck_fec,setup_slack_ns,0.012017
baddeck_fec,synth_cells,28027
baddeck_fec,timed_endpoints,17081
baddeck_fec,wire_length_um,728028
fec_tile,bench_latency_cycles,261
fec_tile,bench_latency_spread_cycles,0
fec_tile,bench_throughput_gbps,111.533
fec_tile,cell_area_um2,5906.15
fec_tile,core_area_um2,9277.37
fec_tile,die_area_um2,9713.95
fec_tile,excepted_endpoints,0
fec_tile,exceptions,2
fec_tile,hold_slack_ns,0.010683
fec_tile,period_ns,1
fec_tile,power_mw,7.71851
fec_tile,setup_slack_ns,0.002534
fec_tile,synth_cells,40376
fec_tile,timed_endpoints,19932
fec_tile,wire_length_um,193047
