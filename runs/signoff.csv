name,figure,value
correlator_tile,bench_channels,20
correlator_tile,bench_lanes,3
correlator_tile,bench_schedule_cycles,3734
correlator_tile,bench_turnaround_cycles,26
correlator_tile,cell_area_um2,333534
correlator_tile,core_area_um2,1.1287e+06
correlator_tile,die_area_um2,1.17449e+06
correlator_tile,excepted_endpoints,0
correlator_tile,exceptions,2
correlator_tile,hold_slack_ns,0.075719
correlator_tile,period_ns,8.333
correlator_tile,power_mw,21.1595
correlator_tile,setup_slack_ns,1.22866
correlator_tile,synth_cells,17678
correlator_tile,timed_endpoints,10358
correlator_tile,wire_length_um,1.27426e+06
tracker,bench_channels,20
tracker,bench_lanes,3
tracker,bench_schedule_cycles,3734
tracker,bench_turnaround_cycles,26
tracker,cell_area_um2,351001
tracker,channels_over_plan,0
tracker,core_area_um2,6.15051e+06
tracker,die_area_um2,6.15723e+06
tracker,excepted_endpoints,1572
tracker,exceptions,8
tracker,hold_slack_ns,0.075876
tracker,max_delays_ns,8
tracker,period_ns,8.333
tracker,power_mw,93.4842
tracker,setup_slack_ns,0.488133
tracker,synth_cells,14447
tracker,timed_endpoints,13565
tracker,wire_length_um,1.98562e+06
