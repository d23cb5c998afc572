name,figure,value
pvf-base,bench_event_interval_cycles,480
pvf-base,bench_latency_cycles,1536
pvf-base,bench_truncated_events,0
pvf-base,cell_area_um2,10181.7
pvf-base,core_area_um2,29687.2
pvf-base,die_area_um2,32822.5
pvf-base,excepted_endpoints,376
pvf-base,exceptions,14
pvf-base,hold_slack_ns,0.014208
pvf-base,max_delays_ns,1.25
pvf-base,period_ns,1.25
pvf-base,power_mw,63.1228
pvf-base,setup_slack_ns,0.080544
pvf-base,synth_cells,57210
pvf-base,timed_endpoints,53358
pvf-base,wire_length_um,400614
pvf-eco,bench_event_interval_cycles,480
pvf-eco,bench_latency_cycles,1536
pvf-eco,bench_truncated_events,0
pvf-eco,cell_area_um2,10181.7
pvf-eco,core_area_um2,29687.2
pvf-eco,die_area_um2,32822.5
pvf-eco,eco_cells_changed,0
pvf-eco,eco_cells_removed,0
pvf-eco,eco_setup_slack_ns,0.080503
pvf-eco,excepted_endpoints,380
pvf-eco,exceptions,14
pvf-eco,hold_slack_ns,0.014207
pvf-eco,max_delays_ns,1.25
pvf-eco,period_ns,1.25
pvf-eco,power_mw,63.1204
pvf-eco,setup_slack_ns,0.080503
pvf-eco,synth_cells,57250
pvf-eco,timed_endpoints,53368
pvf-eco,wire_length_um,402909
pvf2lane,bench_event_interval_cycles,720
pvf2lane,bench_latency_cycles,1536
pvf2lane,bench_truncated_events,0
pvf2lane,cell_area_um2,6898.59
pvf2lane,core_area_um2,20136.7
pvf2lane,die_area_um2,22730.8
pvf2lane,excepted_endpoints,376
pvf2lane,exceptions,14
pvf2lane,hold_slack_ns,0.013799
pvf2lane,max_delays_ns,1.25
pvf2lane,period_ns,1.25
pvf2lane,power_mw,42.3798
pvf2lane,setup_slack_ns,0.080221
pvf2lane,synth_cells,38316
pvf2lane,timed_endpoints,36354
pvf2lane,wire_length_um,269721
pvf2lane-eco,bench_event_interval_cycles,720
pvf2lane-eco,bench_latency_cycles,1536
pvf2lane-eco,bench_truncated_events,0
pvf2lane-eco,cell_area_um2,6898.59
pvf2lane-eco,core_area_um2,20136.7
pvf2lane-eco,die_area_um2,22730.8
pvf2lane-eco,eco_cells_changed,0
pvf2lane-eco,eco_cells_removed,0
pvf2lane-eco,eco_setup_slack_ns,0.080185
pvf2lane-eco,excepted_endpoints,380
pvf2lane-eco,exceptions,14
pvf2lane-eco,hold_slack_ns,0.013798
pvf2lane-eco,max_delays_ns,1.25
pvf2lane-eco,period_ns,1.25
pvf2lane-eco,power_mw,42.3791
pvf2lane-eco,setup_slack_ns,0.080185
pvf2lane-eco,synth_cells,38734
pvf2lane-eco,timed_endpoints,36362
pvf2lane-eco,wire_length_um,271201
pvf32,bench_event_interval_cycles,480
pvf32,bench_latency_cycles,1536
pvf32,bench_truncated_events,0
pvf32,cell_area_um2,10227.8
pvf32,core_area_um2,29687.2
pvf32,die_area_um2,32822.5
pvf32,excepted_endpoints,376
pvf32,exceptions,14
pvf32,hold_slack_ns,0.014765
pvf32,max_delays_ns,1.25
pvf32,period_ns,1.25
pvf32,power_mw,83.7812
pvf32,setup_slack_ns,0.053047
pvf32,synth_cells,57188
pvf32,timed_endpoints,53538
pvf32,wire_length_um,408963
pvf900,bench_event_interval_cycles,480
pvf900,bench_latency_cycles,1536
pvf900,bench_truncated_events,0
pvf900,cell_area_um2,10316.8
pvf900,core_area_um2,29687.2
pvf900,die_area_um2,32822.5
pvf900,excepted_endpoints,376
pvf900,exceptions,14
pvf900,hold_slack_ns,0.01286
pvf900,max_delays_ns,1.111
pvf900,period_ns,1.111
pvf900,power_mw,70.7714
pvf900,setup_slack_ns,0.054816
pvf900,synth_cells,58112
pvf900,timed_endpoints,53358
pvf900,wire_length_um,402549
pvf900-eco,bench_event_interval_cycles,480
pvf900-eco,bench_latency_cycles,1536
pvf900-eco,bench_truncated_events,0
pvf900-eco,cell_area_um2,10316.8
pvf900-eco,core_area_um2,29687.2
pvf900-eco,die_area_um2,32822.5
pvf900-eco,eco_cells_changed,0
pvf900-eco,eco_cells_removed,0
pvf900-eco,eco_setup_slack_ns,0.051437
pvf900-eco,excepted_endpoints,380
pvf900-eco,exceptions,14
pvf900-eco,hold_slack_ns,0.01286
pvf900-eco,max_delays_ns,1.111
pvf900-eco,period_ns,1.111
pvf900-eco,power_mw,70.7691
pvf900-eco,setup_slack_ns,0.051437
pvf900-eco,synth_cells,58146
pvf900-eco,timed_endpoints,53368
pvf900-eco,wire_length_um,405441
