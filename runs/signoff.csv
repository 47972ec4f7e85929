name,figure,value
stitch_tile,bench_crossing_rate_permille,999
stitch_tile,bench_segment_rate_permille,1000
stitch_tile,bench_share_gap_north_cycles,2
stitch_tile,bench_share_gap_south_cycles,2
stitch_tile,bench_workload_end_ns,3715
stitch_tile,bench_workload_start_ns,715
stitch_tile,cell_area_um2,5812.83
stitch_tile,core_area_um2,10816.6
stitch_tile,die_area_um2,11272.4
stitch_tile,excepted_endpoints,0
stitch_tile,exceptions,2
stitch_tile,hold_slack_ns,0.006407
stitch_tile,period_ns,1
stitch_tile,power_mw,15.9188
stitch_tile,setup_slack_ns,0.025837
stitch_tile,synth_cells,24595
stitch_tile,timed_endpoints,44796
stitch_tile,wire_length_um,277624
stitch_top,bench_cross_request_cycles,8
stitch_top,bench_cross_return_cycles,6
stitch_top,bench_crossing_rate_permille,999
stitch_top,bench_neighbour_rate_permille,1000
stitch_top,bench_segment_rate_permille,1000
stitch_top,bench_workload_end_ns,3715
stitch_top,bench_workload_start_ns,715
stitch_top,cell_area_um2,4207.55
stitch_top,core_area_um2,128734
stitch_top,die_area_um2,128734
stitch_top,excepted_endpoints,68
stitch_top,exceptions,7
stitch_top,hold_slack_ns,0.007005
stitch_top,max_delays_ns,1
stitch_top,period_ns,1
stitch_top,power_mw,152.5
stitch_top,setup_slack_ns,0.023379
stitch_top,synth_cells,11896
stitch_top,timed_endpoints,43796
stitch_top,wire_length_um,1.00974e+06
