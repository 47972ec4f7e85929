name,figure,value
stitch_tile,bench_crossing_rate_permille,999
stitch_tile,bench_segment_rate_permille,1000
stitch_tile,bench_share_gap_north_cycles,2
stitch_tile,bench_share_gap_south_cycles,2
stitch_tile,bench_workload_end_ns,3091
stitch_tile,bench_workload_start_ns,595
stitch_tile,cell_area_um2,5870.2
stitch_tile,core_area_um2,10816.6
stitch_tile,die_area_um2,11272.4
stitch_tile,excepted_endpoints,0
stitch_tile,exceptions,2
stitch_tile,hold_slack_ns,0.003524
stitch_tile,period_ns,0.833
stitch_tile,power_mw,20.0127
stitch_tile,setup_slack_ns,0.008314
stitch_tile,synth_cells,25040
stitch_tile,timed_endpoints,44880
stitch_tile,wire_length_um,302444
stitch_top,bench_cross_request_cycles,8
stitch_top,bench_cross_return_cycles,6
stitch_top,bench_crossing_rate_permille,999
stitch_top,bench_neighbour_rate_permille,1000
stitch_top,bench_segment_rate_permille,1000
stitch_top,bench_workload_end_ns,3091
stitch_top,bench_workload_start_ns,595
stitch_top,cell_area_um2,4507.51
stitch_top,core_area_um2,128734
stitch_top,die_area_um2,128734
stitch_top,excepted_endpoints,68
stitch_top,exceptions,7
stitch_top,hold_slack_ns,0.006813
stitch_top,max_delays_ns,0.833
stitch_top,period_ns,0.833
stitch_top,power_mw,193.351
stitch_top,setup_slack_ns,0.01022
stitch_top,synth_cells,11998
stitch_top,timed_endpoints,44076
stitch_top,wire_length_um,1.00764e+06
