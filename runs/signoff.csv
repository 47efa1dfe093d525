name,figure,value
mde,bench_bg_mb_cycles,237
mde,bench_cycles,32122
mde,bench_fg_mb_cycles,908
mde,bench_lanes,4
mde,cell_area_um2,25340.5
mde,core_area_um2,54117.5
mde,die_area_um2,55379.7
mde,excepted_endpoints,280
mde,exceptions,18
mde,fg_lane_cycles,3632
mde,hold_slack_ns,-0.000467
mde,max_delays_ns,10.943
mde,period_ns,0.943
mde,power_mw,84.9092
mde,setup_slack_ns,-0.020816
mde,synth_cells,155380
mde,timed_endpoints,106654
mde,wire_length_um,908238
