name,figure,value
fec_tile,bench_cycles,1225
fec_tile,bench_latency_cycles,190
fec_tile,bench_throughput_gbps,512
fec_tile,cell_area_um2,8220.55
fec_tile,core_area_um2,13542
fec_tile,die_area_um2,14049.4
fec_tile,excepted_endpoints,0
fec_tile,exceptions,4
fec_tile,hold_slack_ns,0.010867
fec_tile,period_ns,1
fec_tile,power_mw,17.7255
fec_tile,setup_slack_ns,0.041562
fec_tile,synth_cells,50568
fec_tile,timed_endpoints,34756
fec_tile,wire_length_um,382866
pichincha_fec,bench_cycles,1225
pichincha_fec,bench_latency_cycles,190
pichincha_fec,bench_throughput_gbps,512
pichincha_fec,cell_area_um2,10455.6
pichincha_fec,core_area_um2,96577.9
pichincha_fec,die_area_um2,228073
pichincha_fec,excepted_endpoints,562
pichincha_fec,exceptions,19
pichincha_fec,hold_slack_ns,0.012569
pichincha_fec,max_delays_ns,1
pichincha_fec,period_ns,1
pichincha_fec,power_mw,541.345
pichincha_fec,setup_slack_ns,0.06187
pichincha_fec,synth_cells,51578
pichincha_fec,timed_endpoints,112610
pichincha_fec,wire_length_um,2.18534e+06
