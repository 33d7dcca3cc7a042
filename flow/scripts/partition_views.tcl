source $::env(SCRIPTS_DIR)/load.tcl
# the final constraints without driving cells, which the model would
# otherwise count into every arc
load_design 6_final.odb views.sdc
# sign-off's extraction of this corner
read_spef $::env(PARTITION_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# one corner a session, because a session with several corners loaded gives
# the fast model the slow clock-to-output
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(PARTITION_VIEWS)
write_timing_model $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/$::env(DESIGN_NAME).lef
