name,figure,value
mds_slice,bench_cycles,7025
mds_slice,bench_peak_end_ns,2445
mds_slice,bench_peak_start_ns,445
mds_slice,bench_slice_gbps,32
mds_slice,cell_area_um2,9798.9
mds_slice,core_area_um2,30292.1
mds_slice,die_area_um2,31059.4
mds_slice,excepted_endpoints,0
mds_slice,exceptions,2
mds_slice,hold_slack_ns,0.011908
mds_slice,period_ns,1
mds_slice,power_mw,54.7252
mds_slice,setup_slack_ns,0.068642
mds_slice,synth_cells,58859
mds_slice,timed_endpoints,36772
mds_slice,wire_length_um,589884
