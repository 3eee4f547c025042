name,figure,value
rp_tile,bench_cycles,19974
rp_tile,bench_peak_rows_per_lane_cycle,1
rp_tile,bench_sustained_rows_per_lane_cycle,0.8203
rp_tile,bench_uncontended_latency_cycles,15
rp_tile,cell_area_um2,18329.2
rp_tile,core_area_um2,62715
rp_tile,die_area_um2,67212.6
rp_tile,excepted_endpoints,580
rp_tile,exceptions,46
rp_tile,hold_slack_ns,0.008665
rp_tile,max_delays_ns,10.6896
rp_tile,period_ns,0.6896
rp_tile,power_mw,174.902
rp_tile,setup_slack_ns,0.023684
rp_tile,synth_cells,84352
rp_tile,timed_endpoints,125110
rp_tile,wire_length_um,1.22166e+06
rp_tile-1.2,bench_cycles,19974
rp_tile-1.2,bench_peak_rows_per_lane_cycle,1
rp_tile-1.2,bench_sustained_rows_per_lane_cycle,0.8203
rp_tile-1.2,bench_uncontended_latency_cycles,15
rp_tile-1.2,cell_area_um2,18390.2
rp_tile-1.2,core_area_um2,62715
rp_tile-1.2,die_area_um2,67212.6
rp_tile-1.2,excepted_endpoints,580
rp_tile-1.2,exceptions,46
rp_tile-1.2,hold_slack_ns,0.00565
rp_tile-1.2,max_delays_ns,10.6896
rp_tile-1.2,period_ns,0.6896
rp_tile-1.2,power_mw,174.952
rp_tile-1.2,setup_slack_ns,0.024398
rp_tile-1.2,synth_cells,84746
rp_tile-1.2,timed_endpoints,125510
rp_tile-1.2,wire_length_um,1.22767e+06
rp_tile-1.3,bench_cycles,19974
rp_tile-1.3,bench_peak_rows_per_lane_cycle,1
rp_tile-1.3,bench_sustained_rows_per_lane_cycle,0.8203
rp_tile-1.3,bench_uncontended_latency_cycles,15
rp_tile-1.3,cell_area_um2,18393.3
rp_tile-1.3,core_area_um2,62715
rp_tile-1.3,die_area_um2,67212.6
rp_tile-1.3,excepted_endpoints,580
rp_tile-1.3,exceptions,46
rp_tile-1.3,hold_slack_ns,0.005632
rp_tile-1.3,max_delays_ns,10.6896
rp_tile-1.3,period_ns,0.6896
rp_tile-1.3,power_mw,174.964
rp_tile-1.3,setup_slack_ns,0.023405
rp_tile-1.3,synth_cells,84814
rp_tile-1.3,timed_endpoints,125530
rp_tile-1.3,wire_length_um,1.22776e+06
