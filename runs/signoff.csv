name,figure,value
fec_tile,bench_cycles,1225
fec_tile,bench_latency_cycles,190
fec_tile,bench_throughput_gbps,512
fec_tile,cell_area_um2,8271.96
fec_tile,core_area_um2,13542
fec_tile,die_area_um2,14049.4
fec_tile,excepted_endpoints,0
fec_tile,exceptions,4
fec_tile,hold_slack_ns,0.009405
fec_tile,period_ns,1
fec_tile,power_mw,17.721
fec_tile,setup_slack_ns,0.049686
fec_tile,synth_cells,50568
fec_tile,timed_endpoints,34756
fec_tile,wire_length_um,378018
