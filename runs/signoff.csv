name,figure,value
pvf-base,bench_event_interval_cycles,480
pvf-base,bench_latency_cycles,1536
pvf-base,bench_truncated_events,0
pvf-base,cell_area_um2,10020.5
pvf-base,core_area_um2,29687.2
pvf-base,die_area_um2,32822.5
pvf-base,excepted_endpoints,376
pvf-base,exceptions,14
pvf-base,hold_slack_ns,0.003761
pvf-base,max_delays_ns,1.25
pvf-base,period_ns,1.25
pvf-base,power_mw,63.2217
pvf-base,setup_slack_ns,0.067317
pvf-base,synth_cells,57210
pvf-base,timed_endpoints,53330
pvf-base,wire_length_um,397955
pvf-eco,bench_event_interval_cycles,480
pvf-eco,bench_latency_cycles,1536
pvf-eco,bench_truncated_events,0
pvf-eco,cell_area_um2,10031.7
pvf-eco,core_area_um2,29687.2
pvf-eco,die_area_um2,32822.5
pvf-eco,eco_cells_changed,118
pvf-eco,eco_cells_removed,4
pvf-eco,excepted_endpoints,380
pvf-eco,exceptions,14
pvf-eco,hold_slack_ns,0.003782
pvf-eco,max_delays_ns,1.25
pvf-eco,period_ns,1.25
pvf-eco,power_mw,63.2214
pvf-eco,setup_slack_ns,0.066982
pvf-eco,synth_cells,57250
pvf-eco,timed_endpoints,53350
pvf-eco,wire_length_um,399221
