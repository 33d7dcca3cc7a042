# hold buffers that find no room in a crowded band are placed beyond it and
# drive long wires, so slew and load are repaired again on the global routes
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
