name,figure,value
vue_hub,bench_group_cycles,1845
vue_hub,bench_lanes,1
vue_hub,cell_area_um2,3429.97
vue_hub,core_area_um2,7465.89
vue_hub,die_area_um2,7944.58
vue_hub,excepted_endpoints,0
vue_hub,exceptions,1
vue_hub,hold_slack_ns,0.007748
vue_hub,period_ns,0.943
vue_hub,power_mw,15.7448
vue_hub,setup_slack_ns,0.040562
vue_hub,synth_cells,12389
vue_hub,timed_endpoints,33603
vue_hub,wire_length_um,108768
