name,figure,value
pvf-base,bench_event_interval_cycles,480
pvf-base,bench_latency_cycles,1536
pvf-base,bench_truncated_events,0
pvf-base,cell_area_um2,10068.7
pvf-base,core_area_um2,29687.2
pvf-base,die_area_um2,32822.5
pvf-base,excepted_endpoints,376
pvf-base,exceptions,14
pvf-base,hold_slack_ns,0.010142
pvf-base,max_delays_ns,1.25
pvf-base,period_ns,1.25
pvf-base,power_mw,63.1921
pvf-base,setup_slack_ns,0.069819
pvf-base,synth_cells,57106
pvf-base,timed_endpoints,53330
pvf-base,wire_length_um,398955
