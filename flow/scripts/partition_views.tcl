# Views of the routed partition for the top: the LEF abstract and one timing
# model for the single corner named in CORNERS. A session with several corners
# loaded would give the fast model the slow clock-to-output. The constraints
# are the final ones without driving cells, which the model would otherwise
# count into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(PARTITION_VIEWS)
write_timing_model $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME).lef
