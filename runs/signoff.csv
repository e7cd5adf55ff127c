name,figure,value
ase_part,bench_cycles,145327
ase_part,bench_event_step_cycles,250
ase_part,bench_events_per_sample,1
ase_part,bench_mac_lanes,4
ase_part,bench_reject_latency_cycles,281
ase_part,bench_sample_overruns,0
ase_part,cell_area_um2,474115
ase_part,core_area_um2,1.23427e+06
ase_part,die_area_um2,1.23427e+06
ase_part,excepted_endpoints,0
ase_part,exceptions,3
ase_part,hold_slack_ns,0.030524
ase_part,period_ns,7.512
ase_part,power_mw,12.2859
ase_part,setup_slack_ns,0.071152
ase_part,synth_cells,26954
ase_part,timed_endpoints,17018
ase_part,wire_length_um,1.72441e+06
ase_top,bench_cycles,145327
ase_top,bench_event_step_cycles,250
ase_top,bench_events_per_sample,1
ase_top,bench_mac_lanes,4
ase_top,bench_reject_latency_cycles,281
ase_top,bench_sample_overruns,0
ase_top,cell_area_um2,151196
ase_top,core_area_um2,5.74913e+06
ase_top,die_area_um2,5.74913e+06
ase_top,event_step_margin_cycles,20
ase_top,events_per_sample_margin,0.5
ase_top,excepted_endpoints,1052
ase_top,exceptions,19
ase_top,hold_slack_ns,0.05424
ase_top,max_delays_ns,7.512
ase_top,period_ns,7.512
ase_top,power_mw,55.9809
ase_top,reject_latency_margin_cycles,29
ase_top,setup_slack_ns,0.350048
ase_top,synth_cells,3758
ase_top,timed_endpoints,9455
ase_top,wire_length_um,1.00407e+06
