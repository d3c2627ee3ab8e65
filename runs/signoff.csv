name,figure,value
tce_part,bench_cycles,3557
tce_part,bench_read_bytes_per_kcycle,64000
tce_part,bench_return_to_write_cycles,11
tce_part,cell_area_um2,2136.06
tce_part,core_area_um2,6089.54
tce_part,die_area_um2,6270.57
tce_part,excepted_endpoints,0
tce_part,exceptions,2
tce_part,hold_slack_ns,0.009698
tce_part,period_ns,0.909
tce_part,power_mw,54.1601
tce_part,setup_slack_ns,0.030591
tce_part,synth_cells,8629
tce_part,timed_endpoints,15590
tce_part,wire_length_um,82147.1
tce_top,bench_cycles,3557
tce_top,bench_read_bytes_per_kcycle,64000
tce_top,bench_return_to_write_cycles,11
tce_top,cell_area_um2,4487.71
tce_top,core_area_um2,33011.5
tce_top,die_area_um2,33760.7
tce_top,excepted_endpoints,544
tce_top,exceptions,15
tce_top,hold_slack_ns,0.009798
tce_top,max_delays_ns,0.909
tce_top,period_ns,0.909
tce_top,power_mw,229.027
tce_top,setup_slack_ns,0.018475
tce_top,synth_cells,17160
tce_top,timed_endpoints,43155
tce_top,wire_length_um,208506
tce_top_eco,bench_cycles,3557
tce_top_eco,bench_read_bytes_per_kcycle,64000
tce_top_eco,bench_return_to_write_cycles,11
tce_top_eco,cell_area_um2,4528.45
tce_top_eco,core_area_um2,33011.5
tce_top_eco,die_area_um2,33760.7
tce_top_eco,excepted_endpoints,538
tce_top_eco,exceptions,15
tce_top_eco,hold_slack_ns,0.009555
tce_top_eco,max_delays_ns,0.909
tce_top_eco,period_ns,0.909
tce_top_eco,power_mw,229.061
tce_top_eco,setup_slack_ns,0.019155
tce_top_eco,synth_cells,17724
tce_top_eco,timed_endpoints,43097
tce_top_eco,wire_length_um,210597
