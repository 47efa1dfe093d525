name,figure,value
mde,bench_bg_mb_cycles,239
mde,bench_cycles,28839
mde,bench_fg_mb_cycles,908
mde,bench_lanes,4
mde,cell_area_um2,25136.5
mde,core_area_um2,51929.3
mde,die_area_um2,53164.5
mde,excepted_endpoints,280
mde,exceptions,18
mde,fg_lane_cycles,3632
mde,hold_slack_ns,0.003177
mde,max_delays_ns,10.943
mde,period_ns,0.943
mde,power_mw,82.0364
mde,setup_slack_ns,0.010242
mde,synth_cells,155945
mde,timed_endpoints,111620
mde,wire_length_um,918812
