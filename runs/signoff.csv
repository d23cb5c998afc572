name,figure,value
pvf-base,bench_event_interval_cycles,480
pvf-base,bench_latency_cycles,1536
pvf-base,bench_truncated_events,0
pvf-base,cell_area_um2,10221.6
pvf-base,core_area_um2,29687.2
pvf-base,die_area_um2,32822.5
pvf-base,excepted_endpoints,380
pvf-base,exceptions,14
pvf-base,hold_slack_ns,0.01369
pvf-base,max_delays_ns,1.25
pvf-base,period_ns,1.25
pvf-base,power_mw,63.2023
pvf-base,setup_slack_ns,0.080401
pvf-base,synth_cells,56789
pvf-base,timed_endpoints,53362
pvf-base,wire_length_um,405863
pvf-eco,bench_event_interval_cycles,480
pvf-eco,bench_latency_cycles,1536
pvf-eco,bench_truncated_events,0
pvf-eco,cell_area_um2,10221.6
pvf-eco,core_area_um2,29687.2
pvf-eco,die_area_um2,32822.5
pvf-eco,eco_cells_changed,0
pvf-eco,eco_cells_removed,0
pvf-eco,eco_setup_slack_ns,0.078724
pvf-eco,excepted_endpoints,384
pvf-eco,exceptions,14
pvf-eco,hold_slack_ns,0.01369
pvf-eco,max_delays_ns,1.25
pvf-eco,period_ns,1.25
pvf-eco,power_mw,63.2004
pvf-eco,setup_slack_ns,0.078724
pvf-eco,synth_cells,56880
pvf-eco,timed_endpoints,53372
pvf-eco,wire_length_um,408421
pvf2lane,bench_event_interval_cycles,720
pvf2lane,bench_latency_cycles,1536
pvf2lane,bench_truncated_events,0
pvf2lane,cell_area_um2,6837.22
pvf2lane,core_area_um2,20136.7
pvf2lane,die_area_um2,22730.8
pvf2lane,excepted_endpoints,380
pvf2lane,exceptions,14
pvf2lane,hold_slack_ns,0.014491
pvf2lane,max_delays_ns,1.25
pvf2lane,period_ns,1.25
pvf2lane,power_mw,42.2519
pvf2lane,setup_slack_ns,0.074755
pvf2lane,synth_cells,37866
pvf2lane,timed_endpoints,36358
pvf2lane,wire_length_um,265650
pvf2lane-eco,bench_event_interval_cycles,720
pvf2lane-eco,bench_latency_cycles,1536
pvf2lane-eco,bench_truncated_events,0
pvf2lane-eco,cell_area_um2,6837.22
pvf2lane-eco,core_area_um2,20136.7
pvf2lane-eco,die_area_um2,22730.8
pvf2lane-eco,eco_cells_changed,0
pvf2lane-eco,eco_cells_removed,0
pvf2lane-eco,eco_setup_slack_ns,0.073778
pvf2lane-eco,excepted_endpoints,384
pvf2lane-eco,exceptions,14
pvf2lane-eco,hold_slack_ns,0.014491
pvf2lane-eco,max_delays_ns,1.25
pvf2lane-eco,period_ns,1.25
pvf2lane-eco,power_mw,42.2512
pvf2lane-eco,setup_slack_ns,0.073778
pvf2lane-eco,synth_cells,37936
pvf2lane-eco,timed_endpoints,36366
pvf2lane-eco,wire_length_um,267027
pvf32,bench_event_interval_cycles,480
pvf32,bench_latency_cycles,1536
pvf32,bench_truncated_events,0
pvf32,cell_area_um2,10214.8
pvf32,core_area_um2,29687.2
pvf32,die_area_um2,32822.5
pvf32,excepted_endpoints,380
pvf32,exceptions,14
pvf32,hold_slack_ns,0.014343
pvf32,max_delays_ns,1.25
pvf32,period_ns,1.25
pvf32,power_mw,83.6616
pvf32,setup_slack_ns,0.08124
pvf32,synth_cells,56756
pvf32,timed_endpoints,53542
pvf32,wire_length_um,413246
pvf900,bench_event_interval_cycles,480
pvf900,bench_latency_cycles,1536
pvf900,bench_truncated_events,0
pvf900,cell_area_um2,10298.5
pvf900,core_area_um2,29687.2
pvf900,die_area_um2,32822.5
pvf900,excepted_endpoints,380
pvf900,exceptions,14
pvf900,hold_slack_ns,0.013999
pvf900,max_delays_ns,1.111
pvf900,period_ns,1.111
pvf900,power_mw,70.9762
pvf900,setup_slack_ns,0.040781
pvf900,synth_cells,57429
pvf900,timed_endpoints,53362
pvf900,wire_length_um,399002
pvf900-eco,bench_event_interval_cycles,480
pvf900-eco,bench_latency_cycles,1536
pvf900-eco,bench_truncated_events,0
pvf900-eco,cell_area_um2,10298.5
pvf900-eco,core_area_um2,29687.2
pvf900-eco,die_area_um2,32822.5
pvf900-eco,eco_cells_changed,0
pvf900-eco,eco_cells_removed,0
pvf900-eco,eco_setup_slack_ns,0.040781
pvf900-eco,excepted_endpoints,384
pvf900-eco,exceptions,14
pvf900-eco,hold_slack_ns,0.013999
pvf900-eco,max_delays_ns,1.111
pvf900-eco,period_ns,1.111
pvf900-eco,power_mw,70.9746
pvf900-eco,setup_slack_ns,0.040781
pvf900-eco,synth_cells,58319
pvf900-eco,timed_endpoints,53372
pvf900-eco,wire_length_um,402083
