# port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(MUSSEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chains reordered by clock leaf
source [file join [file dirname [info script]] clock_tree_scan.tcl]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
