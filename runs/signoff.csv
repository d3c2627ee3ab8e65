name,figure,value
tce_part,bench_cycles,3557
tce_part,bench_read_bytes_per_kcycle,64000
tce_part,bench_return_to_write_cycles,11
tce_part,cell_area_um2,2126.89
tce_part,core_area_um2,6108.03
tce_part,die_area_um2,6291.56
tce_part,excepted_endpoints,0
tce_part,exceptions,4
tce_part,hold_slack_ns,0.010286
tce_part,period_ns,0.909
tce_part,power_mw,52.938
tce_part,setup_slack_ns,0.0265
tce_part,synth_cells,8673
tce_part,timed_endpoints,15558
tce_part,wire_length_um,80864.4
