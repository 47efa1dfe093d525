name,figure,value
mde,bench_bg_mb_cycles,237
mde,bench_cycles,32122
mde,bench_fg_mb_cycles,908
mde,bench_lanes,4
mde,cell_area_um2,24502.9
mde,core_area_um2,51929.3
mde,die_area_um2,53164.5
mde,excepted_endpoints,280
mde,exceptions,18
mde,fg_lane_cycles,3632
mde,hold_slack_ns,0.003066
mde,max_delays_ns,10.943
mde,period_ns,0.943
mde,power_mw,87.2474
mde,setup_slack_ns,0.01777
mde,synth_cells,155380
mde,timed_endpoints,106654
mde,wire_length_um,904037
