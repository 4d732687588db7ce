name,figure,value
format_selector,bench_cycles,25556
format_selector,bench_descriptor_latency_cycles,549
format_selector,bench_idle_end_ns,10309.3
format_selector,bench_idle_start_ns,296
format_selector,bench_lanes,8
format_selector,bench_page_interval_cycles,512
format_selector,bench_quarter_end_ns,13936.4
format_selector,bench_quarter_start_ns,296.7
format_selector,bench_workload_end_ns,16654
format_selector,bench_workload_start_ns,2357
format_selector,cell_area_um2,11504.6
format_selector,core_area_um2,28124.2
format_selector,die_area_um2,29572.4
format_selector,excepted_endpoints,186
format_selector,exceptions,13
format_selector,hold_slack_ns,0.006448
format_selector,latency_excess_times_lanes,3688
format_selector,max_delays_ns,0.666
format_selector,page_interval_times_lanes,4096
format_selector,period_ns,0.666
format_selector,power_mw,36.213
format_selector,setup_slack_ns,0.019266
format_selector,synth_cells,54801
format_selector,timed_endpoints,119031
format_selector,wire_length_um,502942
format_selector-eco,bench_cycles,25556
format_selector-eco,bench_descriptor_latency_cycles,549
format_selector-eco,bench_idle_end_ns,10309.3
format_selector-eco,bench_idle_start_ns,296
format_selector-eco,bench_lanes,8
format_selector-eco,bench_page_interval_cycles,512
format_selector-eco,bench_quarter_end_ns,13936.4
format_selector-eco,bench_quarter_start_ns,296.7
format_selector-eco,bench_workload_end_ns,16654
format_selector-eco,bench_workload_start_ns,2357
format_selector-eco,cell_area_um2,11523.1
format_selector-eco,core_area_um2,28124.2
format_selector-eco,die_area_um2,29572.4
format_selector-eco,excepted_endpoints,186
format_selector-eco,exceptions,13
format_selector-eco,hold_slack_ns,0.006939
format_selector-eco,latency_excess_times_lanes,3688
format_selector-eco,max_delays_ns,0.666
format_selector-eco,page_interval_times_lanes,4096
format_selector-eco,period_ns,0.666
format_selector-eco,power_mw,36.2189
format_selector-eco,setup_slack_ns,0.021011
format_selector-eco,synth_cells,54765
format_selector-eco,timed_endpoints,119031
format_selector-eco,wire_length_um,512036
format_selector_1650,bench_cycles,25572
format_selector_1650,bench_descriptor_latency_cycles,549
format_selector_1650,bench_idle_end_ns,9390.3
format_selector_1650,bench_idle_start_ns,279.1
format_selector_1650,bench_lanes,8
format_selector_1650,bench_page_interval_cycles,512
format_selector_1650,bench_quarter_end_ns,12690.5
format_selector_1650,bench_quarter_start_ns,279.7
format_selector_1650,bench_workload_end_ns,15163.3
format_selector_1650,bench_workload_start_ns,2154.3
format_selector_1650,cell_area_um2,11547.2
format_selector_1650,core_area_um2,28124.2
format_selector_1650,die_area_um2,29572.4
format_selector_1650,excepted_endpoints,186
format_selector_1650,exceptions,13
format_selector_1650,hold_slack_ns,0.007486
format_selector_1650,latency_excess_times_lanes,3688
format_selector_1650,max_delays_ns,0.606
format_selector_1650,page_interval_times_lanes,4096
format_selector_1650,period_ns,0.606
format_selector_1650,power_mw,39.7097
format_selector_1650,setup_slack_ns,0.004691
format_selector_1650,synth_cells,55831
format_selector_1650,timed_endpoints,119063
format_selector_1650,wire_length_um,498395
format_selector_1650_lp,bench_cycles,25572
format_selector_1650_lp,bench_descriptor_latency_cycles,549
format_selector_1650_lp,bench_idle_end_ns,9390.3
format_selector_1650_lp,bench_idle_start_ns,279.1
format_selector_1650_lp,bench_lanes,8
format_selector_1650_lp,bench_page_interval_cycles,512
format_selector_1650_lp,bench_quarter_end_ns,12690.5
format_selector_1650_lp,bench_quarter_start_ns,279.7
format_selector_1650_lp,bench_workload_end_ns,15163.3
format_selector_1650_lp,bench_workload_start_ns,2154.3
format_selector_1650_lp,cell_area_um2,11462.8
format_selector_1650_lp,core_area_um2,28124.2
format_selector_1650_lp,die_area_um2,29572.4
format_selector_1650_lp,excepted_endpoints,186
format_selector_1650_lp,exceptions,13
format_selector_1650_lp,hold_slack_ns,0.007506
format_selector_1650_lp,latency_excess_times_lanes,3688
format_selector_1650_lp,max_delays_ns,0.606
format_selector_1650_lp,page_interval_times_lanes,4096
format_selector_1650_lp,period_ns,0.606
format_selector_1650_lp,power_mw,37.2981
format_selector_1650_lp,setup_slack_ns,0.004014
format_selector_1650_lp,synth_cells,54939
format_selector_1650_lp,timed_endpoints,119387
format_selector_1650_lp,wire_length_um,499193
format_selector_1650_r22,bench_cycles,25573
format_selector_1650_r22,bench_descriptor_latency_cycles,549
format_selector_1650_r22,bench_idle_end_ns,9390.9
format_selector_1650_r22,bench_idle_start_ns,279.7
format_selector_1650_r22,bench_lanes,8
format_selector_1650_r22,bench_page_interval_cycles,512
format_selector_1650_r22,bench_quarter_end_ns,12691.2
format_selector_1650_r22,bench_quarter_start_ns,280.3
format_selector_1650_r22,bench_workload_end_ns,15163.9
format_selector_1650_r22,bench_workload_start_ns,2154.9
format_selector_1650_r22,cell_area_um2,11459.3
format_selector_1650_r22,core_area_um2,28124.2
format_selector_1650_r22,die_area_um2,29572.4
format_selector_1650_r22,excepted_endpoints,186
format_selector_1650_r22,exceptions,13
format_selector_1650_r22,hold_slack_ns,0.005941
format_selector_1650_r22,latency_excess_times_lanes,3688
format_selector_1650_r22,max_delays_ns,0.606
format_selector_1650_r22,page_interval_times_lanes,4096
format_selector_1650_r22,period_ns,0.606
format_selector_1650_r22,power_mw,37.3068
format_selector_1650_r22,setup_slack_ns,0.001523
format_selector_1650_r22,synth_cells,55708
format_selector_1650_r22,timed_endpoints,119394
format_selector_1650_r22,wire_length_um,507901
format_selector_r12,bench_cycles,25557
format_selector_r12,bench_descriptor_latency_cycles,549
format_selector_r12,bench_idle_end_ns,10310
format_selector_r12,bench_idle_start_ns,296.7
format_selector_r12,bench_lanes,8
format_selector_r12,bench_page_interval_cycles,512
format_selector_r12,bench_quarter_end_ns,13937
format_selector_r12,bench_quarter_start_ns,297.4
format_selector_r12,bench_workload_end_ns,16654.7
format_selector_r12,bench_workload_start_ns,2357.6
format_selector_r12,cell_area_um2,11376.1
format_selector_r12,core_area_um2,28124.2
format_selector_r12,die_area_um2,29572.4
format_selector_r12,excepted_endpoints,186
format_selector_r12,exceptions,13
format_selector_r12,hold_slack_ns,0.006761
format_selector_r12,latency_excess_times_lanes,3688
format_selector_r12,max_delays_ns,0.666
format_selector_r12,page_interval_times_lanes,4096
format_selector_r12,period_ns,0.666
format_selector_r12,power_mw,36.0165
format_selector_r12,setup_slack_ns,0.021285
format_selector_r12,synth_cells,54944
format_selector_r12,timed_endpoints,119038
format_selector_r12,wire_length_um,479519
