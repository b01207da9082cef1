name,figure,value
fec_tile,bench_cycles,1225
fec_tile,bench_latency_cycles,190
fec_tile,bench_throughput_gbps,512
fec_tile,cell_area_um2,8243.46
fec_tile,core_area_um2,13542
fec_tile,die_area_um2,14049.4
fec_tile,excepted_endpoints,0
fec_tile,exceptions,4
fec_tile,hold_slack_ns,0.010208
fec_tile,period_ns,1
fec_tile,power_mw,17.8441
fec_tile,setup_slack_ns,0.052965
fec_tile,synth_cells,50568
fec_tile,timed_endpoints,34756
fec_tile,wire_length_um,390823
fec_tile_release11,bench_cycles,1225
fec_tile_release11,bench_latency_cycles,190
fec_tile_release11,bench_throughput_gbps,512
fec_tile_release11,cell_area_um2,8375.23
fec_tile_release11,core_area_um2,13542
fec_tile_release11,die_area_um2,14049.4
fec_tile_release11,excepted_endpoints,0
fec_tile_release11,exceptions,4
fec_tile_release11,hold_slack_ns,0.009071
fec_tile_release11,period_ns,1
fec_tile_release11,power_mw,18.2349
fec_tile_release11,setup_slack_ns,0.039511
fec_tile_release11,synth_cells,50725
fec_tile_release11,timed_endpoints,34952
fec_tile_release11,wire_length_um,433762
pichincha_fec,bench_cycles,1225
pichincha_fec,bench_latency_cycles,190
pichincha_fec,bench_throughput_gbps,512
pichincha_fec,cell_area_um2,10567.1
pichincha_fec,core_area_um2,90132.2
pichincha_fec,die_area_um2,218822
pichincha_fec,excepted_endpoints,658
pichincha_fec,exceptions,21
pichincha_fec,hold_slack_ns,0.016039
pichincha_fec,max_delays_ns,1
pichincha_fec,multicycles,3
pichincha_fec,period_ns,1
pichincha_fec,power_mw,542.431
pichincha_fec,setup_slack_ns,0.057123
pichincha_fec,synth_cells,51456
pichincha_fec,timed_endpoints,112610
pichincha_fec,wire_length_um,2.16152e+06
pichincha_fec_release11,bench_cycles,1225
pichincha_fec_release11,bench_latency_cycles,190
pichincha_fec_release11,bench_throughput_gbps,512
pichincha_fec_release11,cell_area_um2,10567.1
pichincha_fec_release11,core_area_um2,90132.2
pichincha_fec_release11,die_area_um2,218822
pichincha_fec_release11,excepted_endpoints,658
pichincha_fec_release11,exceptions,21
pichincha_fec_release11,hold_slack_ns,0.016039
pichincha_fec_release11,max_delays_ns,1
pichincha_fec_release11,multicycles,3
pichincha_fec_release11,period_ns,1
pichincha_fec_release11,power_mw,545.537
pichincha_fec_release11,setup_slack_ns,0.041974
pichincha_fec_release11,synth_cells,51456
pichincha_fec_release11,timed_endpoints,112610
pichincha_fec_release11,wire_length_um,2.16152e+06
pichincha_fec_release12,bench_cycles,1225
pichincha_fec_release12,bench_latency_cycles,190
pichincha_fec_release12,bench_throughput_gbps,512
pichincha_fec_release12,cell_area_um2,10782.8
pichincha_fec_release12,core_area_um2,90132.2
pichincha_fec_release12,die_area_um2,218822
pichincha_fec_release12,excepted_endpoints,658
pichincha_fec_release12,exceptions,21
pichincha_fec_release12,hold_slack_ns,0.021879
pichincha_fec_release12,max_delays_ns,1
pichincha_fec_release12,multicycles,3
pichincha_fec_release12,period_ns,1
pichincha_fec_release12,power_mw,545.976
pichincha_fec_release12,setup_slack_ns,0.032254
pichincha_fec_release12,synth_cells,52974
pichincha_fec_release12,timed_endpoints,112618
pichincha_fec_release12,wire_length_um,2.14889e+06
