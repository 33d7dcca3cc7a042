# the ECO's routed DEF as the database that the final report reads
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
