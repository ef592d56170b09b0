name,figure,value
pandeirox_mbd,bench_bist_cycles,5181
pandeirox_mbd,bench_column_pass_end_ns,214772
pandeirox_mbd,bench_column_pass_start_ns,206652
pandeirox_mbd,bench_cycles,47797
pandeirox_mbd,bench_lanes,4
pandeirox_mbd,bench_search_cycles,14533
pandeirox_mbd,bench_stall_cycles,0
pandeirox_mbd,cell_area_um2,1.61382e+06
pandeirox_mbd,core_area_um2,5.56356e+06
pandeirox_mbd,die_area_um2,5.69478e+06
pandeirox_mbd,excepted_endpoints,15582
pandeirox_mbd,exceptions,21
pandeirox_mbd,hold_slack_ns,0.069629
pandeirox_mbd,max_delays_ns,8
pandeirox_mbd,period_ns,8
pandeirox_mbd,power_mw,160.334
pandeirox_mbd,search_lane_cycles,58132
pandeirox_mbd,setup_slack_ns,0.121953
pandeirox_mbd,synth_cells,85162
pandeirox_mbd,timed_endpoints,139975
pandeirox_mbd,wire_length_um,7.44557e+06
pandeirox_mbd_eco1,bench_bist_cycles,5181
pandeirox_mbd_eco1,bench_column_pass_end_ns,214772
pandeirox_mbd_eco1,bench_column_pass_start_ns,206652
pandeirox_mbd_eco1,bench_cycles,47797
pandeirox_mbd_eco1,bench_lanes,4
pandeirox_mbd_eco1,bench_search_cycles,14533
pandeirox_mbd_eco1,bench_stall_cycles,0
pandeirox_mbd_eco1,cell_area_um2,1.61754e+06
pandeirox_mbd_eco1,core_area_um2,5.56356e+06
pandeirox_mbd_eco1,die_area_um2,5.69478e+06
pandeirox_mbd_eco1,excepted_endpoints,15710
pandeirox_mbd_eco1,exceptions,21
pandeirox_mbd_eco1,hold_slack_ns,0.069629
pandeirox_mbd_eco1,max_delays_ns,8
pandeirox_mbd_eco1,period_ns,8
pandeirox_mbd_eco1,power_mw,160.47
pandeirox_mbd_eco1,search_lane_cycles,58132
pandeirox_mbd_eco1,setup_slack_ns,0.165262
pandeirox_mbd_eco1,synth_cells,85066
pandeirox_mbd_eco1,timed_endpoints,140231
pandeirox_mbd_eco1,wire_length_um,7.46605e+06
pandeirox_mbd_eco2,bench_bist_cycles,5183
pandeirox_mbd_eco2,bench_column_pass_end_ns,214772
pandeirox_mbd_eco2,bench_column_pass_start_ns,206652
pandeirox_mbd_eco2,bench_cycles,47797
pandeirox_mbd_eco2,bench_lanes,4
pandeirox_mbd_eco2,bench_search_cycles,14533
pandeirox_mbd_eco2,bench_stall_cycles,0
pandeirox_mbd_eco2,cell_area_um2,1.61755e+06
pandeirox_mbd_eco2,core_area_um2,5.56356e+06
pandeirox_mbd_eco2,die_area_um2,5.69478e+06
pandeirox_mbd_eco2,excepted_endpoints,15710
pandeirox_mbd_eco2,exceptions,21
pandeirox_mbd_eco2,hold_slack_ns,0.069595
pandeirox_mbd_eco2,max_delays_ns,8
pandeirox_mbd_eco2,period_ns,8
pandeirox_mbd_eco2,power_mw,160.471
pandeirox_mbd_eco2,search_lane_cycles,58132
pandeirox_mbd_eco2,setup_slack_ns,0.165262
pandeirox_mbd_eco2,synth_cells,85196
pandeirox_mbd_eco2,timed_endpoints,140231
pandeirox_mbd_eco2,wire_length_um,7.46618e+06
