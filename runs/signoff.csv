name,figure,value
correlator_tile,bench_channels,20
correlator_tile,bench_lanes,3
correlator_tile,bench_schedule_cycles,3734
correlator_tile,bench_turnaround_cycles,26
correlator_tile,cell_area_um2,341390
correlator_tile,core_area_um2,1.15193e+06
correlator_tile,die_area_um2,1.19808e+06
correlator_tile,excepted_endpoints,0
correlator_tile,exceptions,2
correlator_tile,hold_slack_ns,0.029757
correlator_tile,period_ns,8.333
correlator_tile,power_mw,23.2819
correlator_tile,setup_slack_ns,0.667853
correlator_tile,synth_cells,17676
correlator_tile,timed_endpoints,10294
correlator_tile,wire_length_um,1.24606e+06
tracker,bench_channels,20
tracker,bench_lanes,3
tracker,bench_schedule_cycles,3734
tracker,bench_turnaround_cycles,26
tracker,cell_area_um2,359552
tracker,channels_over_plan,0
tracker,core_area_um2,6.26678e+06
tracker,die_area_um2,6.2735e+06
tracker,excepted_endpoints,1552
tracker,exceptions,8
tracker,hold_slack_ns,0.039286
tracker,max_delays_ns,8
tracker,period_ns,8.333
tracker,power_mw,108.781
tracker,setup_slack_ns,0.753066
tracker,synth_cells,16086
tracker,timed_endpoints,13509
tracker,wire_length_um,2.14018e+06
