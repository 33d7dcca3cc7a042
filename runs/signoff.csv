name,figure,value
mussel_core,bench_power_from_ns,3110
mussel_core,bench_power_to_ns,7592
mussel_core,bench_throughput_mbps,29238
mussel_core,cell_area_um2,4218.37
mussel_core,core_area_um2,15599.6
mussel_core,die_area_um2,15688.7
mussel_core,excepted_endpoints,0
mussel_core,exceptions,1
mussel_core,hold_slack_ns,0.010125
mussel_core,period_ns,0.941
mussel_core,power_mw,24.6947
mussel_core,setup_slack_ns,0.187652
mussel_core,synth_cells,23370
mussel_core,timed_endpoints,21956
mussel_core,wire_length_um,307018
