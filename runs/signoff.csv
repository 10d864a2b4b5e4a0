name,figure,value
tmu,bench_cycles,15243
tmu,bench_header_latency_cycles,7
tmu,bench_match_mops,468.7
tmu,bench_payload_gbps,480
tmu,cell_area_um2,11185.9
tmu,core_area_um2,58067.5
tmu,die_area_um2,59158.6
tmu,excepted_endpoints,68
tmu,exceptions,9
tmu,hold_slack_ns,0.000906
tmu,max_delays_ns,1.566
tmu,period_ns,1.06667
tmu,power_mw,109.879
tmu,setup_slack_ns,0.094934
tmu,synth_cells,54591
tmu,timed_endpoints,87597
tmu,wire_length_um,788627
tmu-revb,bench_cycles,15243
tmu-revb,bench_header_latency_cycles,7
tmu-revb,bench_match_mops,468.7
tmu-revb,bench_payload_gbps,480
tmu-revb,cell_area_um2,11202.8
tmu-revb,core_area_um2,58067.5
tmu-revb,die_area_um2,59158.6
tmu-revb,excepted_endpoints,68
tmu-revb,exceptions,9
tmu-revb,hold_slack_ns,0.001569
tmu-revb,max_delays_ns,1.566
tmu-revb,period_ns,1.06667
tmu-revb,power_mw,109.898
tmu-revb,setup_slack_ns,0.099833
tmu-revb,synth_cells,54354
tmu-revb,timed_endpoints,87602
tmu-revb,wire_length_um,790216
tmu-revc,bench_cycles,15243
tmu-revc,bench_header_latency_cycles,7
tmu-revc,bench_match_mops,468.7
tmu-revc,bench_payload_gbps,480
tmu-revc,cell_area_um2,11202.8
tmu-revc,core_area_um2,58067.5
tmu-revc,die_area_um2,59158.6
tmu-revc,excepted_endpoints,68
tmu-revc,exceptions,9
tmu-revc,hold_slack_ns,0.00157
tmu-revc,max_delays_ns,1.566
tmu-revc,period_ns,1.06667
tmu-revc,power_mw,109.898
tmu-revc,setup_slack_ns,0.099802
tmu-revc,synth_cells,54682
tmu-revc,timed_endpoints,87604
tmu-revc,wire_length_um,790700
