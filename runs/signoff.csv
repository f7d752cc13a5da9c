name,figure,value
vue_hub,bench_group_cycles,1845
vue_hub,bench_lanes,1
vue_hub,cell_area_um2,3548.39
vue_hub,core_area_um2,7701.04
vue_hub,die_area_um2,8190.93
vue_hub,excepted_endpoints,0
vue_hub,exceptions,1
vue_hub,hold_slack_ns,0.007979
vue_hub,period_ns,0.943
vue_hub,power_mw,15.9525
vue_hub,setup_slack_ns,0.030501
vue_hub,synth_cells,12707
vue_hub,timed_endpoints,34989
vue_hub,wire_length_um,115372
vue_hub_dual,bench_group_cycles,946
vue_hub_dual,bench_lanes,2
vue_hub_dual,cell_area_um2,3688.22
vue_hub_dual,core_area_um2,7877.4
vue_hub_dual,die_area_um2,8375.69
vue_hub_dual,excepted_endpoints,0
vue_hub_dual,exceptions,1
vue_hub_dual,hold_slack_ns,0.007985
vue_hub_dual,period_ns,0.943
vue_hub_dual,power_mw,18.6924
vue_hub_dual,setup_slack_ns,0.046027
vue_hub_dual,synth_cells,13412
vue_hub_dual,timed_endpoints,35539
vue_hub_dual,wire_length_um,121942
vue_hub_revb,bench_group_cycles,1845
vue_hub_revb,bench_lanes,1
vue_hub_revb,cell_area_um2,3592.83
vue_hub_revb,core_area_um2,7701.04
vue_hub_revb,die_area_um2,8190.93
vue_hub_revb,excepted_endpoints,0
vue_hub_revb,exceptions,1
vue_hub_revb,hold_slack_ns,0.007979
vue_hub_revb,period_ns,0.943
vue_hub_revb,power_mw,16.1115
vue_hub_revb,setup_slack_ns,0.02739
vue_hub_revb,synth_cells,13034
vue_hub_revb,timed_endpoints,35214
vue_hub_revb,wire_length_um,125205
vue_tile,bench_group_cycles,1845
vue_tile,bench_lanes,1
vue_tile,cell_area_um2,7676.94
vue_tile,core_area_um2,24757.5
vue_tile,die_area_um2,25515.5
vue_tile,excepted_endpoints,0
vue_tile,exceptions,1
vue_tile,hold_slack_ns,0.009098
vue_tile,period_ns,0.943
vue_tile,power_mw,61.8338
vue_tile,setup_slack_ns,0.013752
vue_tile,synth_cells,37015
vue_tile,timed_endpoints,66592
vue_tile,wire_length_um,462618
vue_tile_dual,bench_group_cycles,946
vue_tile_dual,bench_lanes,2
vue_tile_dual,cell_area_um2,11359
vue_tile_dual,core_area_um2,30175.2
vue_tile_dual,die_area_um2,31011.4
vue_tile_dual,excepted_endpoints,0
vue_tile_dual,exceptions,1
vue_tile_dual,hold_slack_ns,0.00993
vue_tile_dual,period_ns,0.943
vue_tile_dual,power_mw,76.329
vue_tile_dual,setup_slack_ns,0.005789
vue_tile_dual,synth_cells,57232
vue_tile_dual,timed_endpoints,83628
vue_tile_dual,wire_length_um,654468
vue_top,bench_group_cycles,1845
vue_top,bench_lanes,1
vue_top,cell_area_um2,870.513
vue_top,core_area_um2,130119
vue_top,die_area_um2,130119
vue_top,excepted_endpoints,0
vue_top,exceptions,1
vue_top,hold_slack_ns,0.008143
vue_top,lane_cycles_per_group,1845
vue_top,period_ns,0.943
vue_top,power_mw,267.389
vue_top,setup_slack_ns,0.013044
vue_top,synth_cells,2721
vue_top,timed_endpoints,9658
vue_top,wire_length_um,185200
vue_top_dual,bench_group_cycles,946
vue_top_dual,bench_lanes,2
vue_top_dual,cell_area_um2,890.721
vue_top_dual,core_area_um2,154543
vue_top_dual,die_area_um2,154543
vue_top_dual,excepted_endpoints,0
vue_top_dual,exceptions,1
vue_top_dual,hold_slack_ns,0.007141
vue_top_dual,period_ns,0.943
vue_top_dual,power_mw,329.427
vue_top_dual,setup_slack_ns,0.020417
vue_top_dual,synth_cells,2848
vue_top_dual,timed_endpoints,10106
vue_top_dual,wire_length_um,222856
vue_top_revb,bench_group_cycles,1845
vue_top_revb,bench_lanes,1
vue_top_revb,cell_area_um2,870.513
vue_top_revb,core_area_um2,130119
vue_top_revb,die_area_um2,130119
vue_top_revb,excepted_endpoints,0
vue_top_revb,exceptions,1
vue_top_revb,hold_slack_ns,0.008143
vue_top_revb,lane_cycles_per_group,1845
vue_top_revb,period_ns,0.943
vue_top_revb,power_mw,267.546
vue_top_revb,setup_slack_ns,0.012314
vue_top_revb,synth_cells,2721
vue_top_revb,timed_endpoints,9658
vue_top_revb,wire_length_um,185200
