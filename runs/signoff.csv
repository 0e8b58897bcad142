name,figure,value
mds_slice,bench_cycles,7025
mds_slice,bench_peak_end_ns,2445
mds_slice,bench_peak_start_ns,445
mds_slice,bench_slice_gbps,32
mds_slice,cell_area_um2,9629.74
mds_slice,core_area_um2,30292.1
mds_slice,die_area_um2,31059.4
mds_slice,excepted_endpoints,0
mds_slice,exceptions,2
mds_slice,hold_slack_ns,0.009383
mds_slice,period_ns,1
mds_slice,power_mw,54.9623
mds_slice,setup_slack_ns,0.053721
mds_slice,synth_cells,58859
mds_slice,timed_endpoints,36772
mds_slice,wire_length_um,603000
mds_top,bench_cycles,7025
mds_top,bench_peak_end_ns,2445
mds_top,bench_peak_start_ns,445
mds_top,bench_slice_gbps,32
mds_top,cell_area_um2,7382.96
mds_top,core_area_um2,205577
mds_top,die_area_um2,207703
mds_top,excepted_endpoints,2472
mds_top,exceptions,30
mds_top,hold_slack_ns,0.007006
mds_top,max_delays_ns,1
mds_top,period_ns,1
mds_top,power_mw,315.68
mds_top,setup_slack_ns,0.03764
mds_top,synth_cells,32141
mds_top,timed_endpoints,71166
mds_top,wire_length_um,1.15712e+06
mds_top_counter_clear,bench_cycles,7025
mds_top_counter_clear,bench_peak_end_ns,2445
mds_top_counter_clear,bench_peak_start_ns,445
mds_top_counter_clear,bench_slice_gbps,32
mds_top_counter_clear,cell_area_um2,6951.95
mds_top_counter_clear,core_area_um2,205577
mds_top_counter_clear,die_area_um2,207703
mds_top_counter_clear,excepted_endpoints,2472
mds_top_counter_clear,exceptions,30
mds_top_counter_clear,hold_slack_ns,0.002922
mds_top_counter_clear,max_delays_ns,1
mds_top_counter_clear,period_ns,1
mds_top_counter_clear,power_mw,317.207
mds_top_counter_clear,setup_slack_ns,0.063929
mds_top_counter_clear,synth_cells,30676
mds_top_counter_clear,timed_endpoints,71070
mds_top_counter_clear,wire_length_um,1.31558e+06
