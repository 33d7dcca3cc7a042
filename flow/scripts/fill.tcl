source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco.odb 5_3_eco.sdc

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
