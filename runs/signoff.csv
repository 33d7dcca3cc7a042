name,figure,value
mussel_core,bench_power_from_ns,3110
mussel_core,bench_power_to_ns,7592
mussel_core,bench_throughput_mbps,29238
mussel_core,cell_area_um2,4112.13
mussel_core,core_area_um2,15599.6
mussel_core,die_area_um2,15688.7
mussel_core,excepted_endpoints,0
mussel_core,exceptions,1
mussel_core,hold_slack_ns,0.010359
mussel_core,period_ns,0.941
mussel_core,power_mw,24.578
mussel_core,setup_slack_ns,0.185717
mussel_core,synth_cells,23370
mussel_core,timed_endpoints,21956
mussel_core,wire_length_um,310759
mussel_top,bench_power_from_ns,3110
mussel_top,bench_power_to_ns,7592
mussel_top,bench_throughput_mbps,29238
mussel_top,cell_area_um2,2476.14
mussel_top,core_area_um2,87086.8
mussel_top,die_area_um2,87302.2
mussel_top,excepted_endpoints,8382
mussel_top,exceptions,7
mussel_top,hold_slack_ns,0.008335
mussel_top,max_delays_ns,13.441
mussel_top,period_ns,0.941
mussel_top,power_mw,124.154
mussel_top,setup_slack_ns,0.068011
mussel_top,synth_cells,8648
mussel_top,timed_endpoints,22341
mussel_top,wire_length_um,374890
mussel_top_eco,bench_power_from_ns,3110
mussel_top_eco,bench_power_to_ns,7592
mussel_top_eco,bench_throughput_mbps,29238
mussel_top_eco,cell_area_um2,2381.1
mussel_top_eco,core_area_um2,87086.8
mussel_top_eco,die_area_um2,87302.2
mussel_top_eco,excepted_endpoints,8246
mussel_top_eco,exceptions,7
mussel_top_eco,hold_slack_ns,0.008662
mussel_top_eco,max_delays_ns,13.441
mussel_top_eco,period_ns,0.941
mussel_top_eco,power_mw,25.9064
mussel_top_eco,setup_slack_ns,0.039648
mussel_top_eco,synth_cells,8581
mussel_top_eco,timed_endpoints,22003
mussel_top_eco,wire_length_um,522739
