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
tmu-revb,cell_area_um2,11130.4
tmu-revb,core_area_um2,58067.5
tmu-revb,die_area_um2,59158.6
tmu-revb,excepted_endpoints,68
tmu-revb,exceptions,10
tmu-revb,hold_slack_ns,0.00736
tmu-revb,max_delays_ns,1.566
tmu-revb,period_ns,1.06667
tmu-revb,power_mw,110.022
tmu-revb,setup_slack_ns,0.120853
tmu-revb,synth_cells,53914
tmu-revb,timed_endpoints,70610
tmu-revb,wire_length_um,797859
tmu-revc,bench_cycles,15243
tmu-revc,bench_header_latency_cycles,7
tmu-revc,bench_match_mops,468.7
tmu-revc,bench_payload_gbps,480
tmu-revc,cell_area_um2,11130.4
tmu-revc,core_area_um2,58067.5
tmu-revc,die_area_um2,59158.6
tmu-revc,excepted_endpoints,68
tmu-revc,exceptions,10
tmu-revc,hold_slack_ns,0.00736
tmu-revc,max_delays_ns,1.566
tmu-revc,period_ns,1.06667
tmu-revc,power_mw,110.022
tmu-revc,setup_slack_ns,0.120845
tmu-revc,synth_cells,54783
tmu-revc,timed_endpoints,70612
tmu-revc,wire_length_um,798241
