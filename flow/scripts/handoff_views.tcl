# Hand-off views, one session each. A timing model is written with its corner
# alone loaded, since with several the fast model gets the slow
# clock-to-output, and without driving cells, which it would count into every
# arc. The top's models read sign-off's extraction of their corner, so that
# they give the timing that was signed off.

set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

if {$::env(HANDOFF_STEP) eq "mode"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef

  # port budgets count from the register nearest the mean clock arrival, which
  # the constraints find only once the tree is marked built
  set ::clock_tree_built 1
  read_sdc $::env(MUSSEL_HOME)/constraints/${name}_$::env(HANDOFF_MODE).sdc
  write_sdc -no_timestamp $out/${name}_$::env(HANDOFF_MODE).sdc
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb views.sdc
  read_spef $::env(HANDOFF_SPEF)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  if {[info exists ::env(MODEL_SETTINGS)]} {
    source $::env(MODEL_SETTINGS)
  }

  set corner [lindex $::env(CORNERS) 0]
  write_timing_model $out/${name}_$corner.lib
  if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$name.v
  }
}
