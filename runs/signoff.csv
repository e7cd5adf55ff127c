name,figure,value
ase_part,bench_cycles,145327
ase_part,bench_event_step_cycles,250
ase_part,bench_events_per_sample,1
ase_part,bench_mac_lanes,4
ase_part,bench_reject_latency_cycles,281
ase_part,bench_sample_overruns,0
ase_part,cell_area_um2,471094
ase_part,core_area_um2,1.23337e+06
ase_part,die_area_um2,1.23337e+06
ase_part,excepted_endpoints,0
ase_part,exceptions,3
ase_part,hold_slack_ns,0.023992
ase_part,period_ns,7.512
ase_part,power_mw,11.5137
ase_part,setup_slack_ns,-1.45316
ase_part,synth_cells,26977
ase_part,timed_endpoints,16764
ase_part,wire_length_um,1.72579e+06
