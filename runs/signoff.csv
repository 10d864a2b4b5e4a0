name,figure,value
tmu,bench_cycles,29844
tmu,bench_header_latency_cycles,7
tmu,bench_match_mops,468.7
tmu,bench_payload_gbps,480
tmu,cell_area_um2,11747.5
tmu,core_area_um2,58067.5
tmu,die_area_um2,59158.6
tmu,excepted_endpoints,68
tmu,exceptions,10
tmu,hold_slack_ns,0.004569
tmu,max_delays_ns,1.566
tmu,period_ns,1.06667
tmu,power_mw,106.451
tmu,setup_slack_ns,0.152366
tmu,synth_cells,54317
tmu,timed_endpoints,70478
tmu,wire_length_um,771904
