name,figure,value
tmu,bench_cycles,15243
tmu,bench_header_latency_cycles,7
tmu,bench_match_mops,468.7
tmu,bench_payload_gbps,480
tmu,cell_area_um2,11114
tmu,core_area_um2,58067.5
tmu,die_area_um2,59158.6
tmu,excepted_endpoints,68
tmu,exceptions,10
tmu,hold_slack_ns,0.007343
tmu,max_delays_ns,1.566
tmu,period_ns,1.06667
tmu,power_mw,110.003
tmu,setup_slack_ns,0.126711
tmu,synth_cells,54317
tmu,timed_endpoints,70606
tmu,wire_length_um,796425
tmu-revb,bench_cycles,15243
tmu-revb,bench_header_latency_cycles,7
tmu-revb,bench_match_mops,468.7
tmu-revb,bench_payload_gbps,480
tmu-revb,cell_area_um2,10941.9
tmu-revb,core_area_um2,58067.5
tmu-revb,die_area_um2,59158.6
tmu-revb,excepted_endpoints,68
tmu-revb,exceptions,10
tmu-revb,hold_slack_ns,0.008278
tmu-revb,max_delays_ns,1.566
tmu-revb,period_ns,1.06667
tmu-revb,power_mw,109.416
tmu-revb,setup_slack_ns,0.062352
tmu-revb,synth_cells,53914
tmu-revb,timed_endpoints,70482
tmu-revb,wire_length_um,791792
