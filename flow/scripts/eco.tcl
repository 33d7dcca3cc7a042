source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction reaches timing only through a SPEF, read for every corner
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_routed $::env(RESULTS_DIR)/5_3_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the signal nets named in a router's marker report; a source of another
# kind is reported and left alone (sign-off's drc judges the result)
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {$source eq ""} continue
      if {![regexp {^net:(.+)$} $source -> name]} {
        utl::warn FLW 982 "marker report $report: source '$source' is not a net and is left as it is"
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::warn FLW 983 "marker report $report: net $name is not in the design"
        continue
      }
      if {[$net isSpecial]} continue
      dict set nets $name $net
    }
  }
  close $file
  return [dict values $nets]
}

# one repair round on the extracted wires
# setup is repaired in the same call, because the hold buffers of a port path
# can push it past its setup budget
proc eco_round {round} {
  set block [ord::get_db_block]

  # cells as they stand, to find what the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$round == 1 && [info exists ::env(PARTITION_VIEWS)]} {
    source [file join $::env(MUSSEL_HOME) flow scripts eco_clock_balance.tcl]
  }
  repair_design_helper
  repair_timing -setup_margin 10 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement

  # hold buffers that land away from their loads can break the slew limit
  repair_design_helper
  detailed_placement

  # every net on a new, moved or resized cell loses its wires, so that the
  # router lays it again from fresh guides
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # nets that the clock balance joined by removing a buffer
  if {[info exists ::clock_balance_nets]} {
    foreach name $::clock_balance_nets {
      dict set touched $name [$block findNet $name]
    }
    unset ::clock_balance_nets
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 950 "ECO round $round: [dict size $touched] nets to route again"
  global_route -end_incremental

  set report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  # markers left by the router: the signal nets they name lose their wires
  # and are routed again on their guides, at most twice, each pass with a
  # report of its own
  for {set retry 1} {$retry <= 2} {incr retry} {
    set marked [marker_nets $report]
    if {[llength $marked] == 0} break
    foreach net $marked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 981 "ECO round $round: routing left markers on [llength $marked] signal nets; their wires are laid again"
    set report $::env(REPORTS_DIR)/5_3_eco_drc_$round.$retry.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    utl::error FLW 984 "ECO round $round: routing left $markers markers ($report)"
  }
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }

  extract_routed $::env(RESULTS_DIR)/5_3_eco.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the nets that a round routes again can come out longer than the repair
# assumed, so up to two more rounds repair on the new wires while hold ends
# more than 1 ps short of the margin
set ::env(ECO_HOLD_MARGIN) [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
}
for {set round 1} {$round <= 3} {incr round} {
  eco_round $round
  if {[worst_slack -min] >= $::env(ECO_HOLD_MARGIN) - 1.0 && [worst_slack -max] >= 0.0} break
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
