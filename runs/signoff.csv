name,figure,value
gully_sched,bench_frame_cycles,1847
gully_sched,bench_idle_end_ns,18888
gully_sched,bench_idle_start_ns,13888
gully_sched,cell_area_um2,12077.5
gully_sched,cell_power_mw,10.6209
gully_sched,core_area_um2,30338.2
gully_sched,die_area_um2,31883.2
gully_sched,excepted_endpoints,736
gully_sched,exceptions,12
gully_sched,hold_slack_ns,0.003958
gully_sched,max_delays_ns,1
gully_sched,period_ns,1
gully_sched,power_mw,75.2682
gully_sched,setup_slack_ns,0.010028
gully_sched,synth_cells,88267
gully_sched,timed_endpoints,49270
gully_sched,wire_length_um,547440
gully_sched_r11,bench_frame_cycles,1847
gully_sched_r11,bench_idle_end_ns,21911
gully_sched_r11,bench_idle_start_ns,16031
gully_sched_r11,cell_area_um2,12341.1
gully_sched_r11,core_area_um2,30338.2
gully_sched_r11,die_area_um2,31883.2
gully_sched_r11,excepted_endpoints,736
gully_sched_r11,exceptions,12
gully_sched_r11,hold_slack_ns,0.00967
gully_sched_r11,max_delays_ns,1.176
gully_sched_r11,period_ns,1.176
gully_sched_r11,power_mw,73.822
gully_sched_r11,setup_slack_ns,0.014325
gully_sched_r11,synth_cells,89486
gully_sched_r11,timed_endpoints,47856
gully_sched_r11,wire_length_um,590824
gully_sched_r12,bench_frame_cycles,1847
gully_sched_r12,bench_idle_end_ns,21911
gully_sched_r12,bench_idle_start_ns,16031
gully_sched_r12,cell_area_um2,12341.1
gully_sched_r12,core_area_um2,30338.2
gully_sched_r12,die_area_um2,31883.2
gully_sched_r12,excepted_endpoints,736
gully_sched_r12,exceptions,12
gully_sched_r12,hold_slack_ns,0.00967
gully_sched_r12,max_delays_ns,1.176
gully_sched_r12,period_ns,1.176
gully_sched_r12,power_mw,73.822
gully_sched_r12,setup_slack_ns,0.014325
gully_sched_r12,synth_cells,89486
gully_sched_r12,timed_endpoints,47856
gully_sched_r12,wire_length_um,590918
