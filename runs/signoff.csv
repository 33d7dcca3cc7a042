name,figure,value
mussel_core,bench_power_from_ns,3110
mussel_core,bench_power_to_ns,7592
mussel_core,bench_throughput_mbps,29238
mussel_core,cell_area_um2,4126.96
mussel_core,core_area_um2,15599.6
mussel_core,die_area_um2,15688.7
mussel_core,excepted_endpoints,0
mussel_core,exceptions,1
mussel_core,hold_slack_ns,0.010888
mussel_core,period_ns,0.941
mussel_core,power_mw,24.6475
mussel_core,setup_slack_ns,0.185729
mussel_core,synth_cells,23370
mussel_core,timed_endpoints,21956
mussel_core,wire_length_um,309091
mussel_top,bench_power_from_ns,3110
mussel_top,bench_power_to_ns,7592
mussel_top,bench_throughput_mbps,29238
mussel_top,cell_area_um2,2233.8
mussel_top,core_area_um2,87086.8
mussel_top,die_area_um2,87302.2
mussel_top,excepted_endpoints,8246
mussel_top,exceptions,7
mussel_top,hold_slack_ns,0.00643
mussel_top,max_delays_ns,13.441
mussel_top,period_ns,0.941
mussel_top,power_mw,124.076
mussel_top,setup_slack_ns,0.07885
mussel_top,synth_cells,8592
mussel_top,timed_endpoints,22003
mussel_top,wire_length_um,508502
