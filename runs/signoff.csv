name,figure,value
correlator_tile,bench_channels,20
correlator_tile,bench_lanes,3
correlator_tile,bench_schedule_cycles,3734
correlator_tile,bench_turnaround_cycles,26
correlator_tile,cell_area_um2,352727
correlator_tile,core_area_um2,1.16122e+06
correlator_tile,die_area_um2,1.20751e+06
correlator_tile,excepted_endpoints,0
correlator_tile,exceptions,2
correlator_tile,hold_slack_ns,0.074627
correlator_tile,period_ns,8.333
correlator_tile,power_mw,21.2914
correlator_tile,setup_slack_ns,0.688739
correlator_tile,synth_cells,18164
correlator_tile,timed_endpoints,11345
correlator_tile,wire_length_um,1.2824e+06
tracker,bench_channels,20
tracker,bench_lanes,3
tracker,bench_schedule_cycles,3734
tracker,bench_turnaround_cycles,26
tracker,cell_area_um2,348519
tracker,channels_over_plan,0
tracker,core_area_um2,6.31328e+06
tracker,die_area_um2,6.32001e+06
tracker,excepted_endpoints,1580
tracker,exceptions,9
tracker,hold_slack_ns,0.07286
tracker,max_delays_ns,8
tracker,period_ns,8.333
tracker,power_mw,93.9733
tracker,setup_slack_ns,0.780055
tracker,synth_cells,14438
tracker,timed_endpoints,13628
tracker,wire_length_um,1.99944e+06
