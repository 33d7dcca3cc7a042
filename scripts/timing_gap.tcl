# endpoint slacks and register clock arrivals of one routed level at one
# corner, with either the flow's placement estimates or sign-off's parasitics

foreach lib $::env(GAP_LIBS) {
  read_liberty $lib
}
read_db $::env(GAP_ODB)
set corner $::env(GAP_CORNER)

if {$::env(GAP_PARASITICS) eq "placement"} {
  # the estimates that the flow's repairs use before routing
  source $::env(GAP_PLATFORM_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(GAP_PARASITICS) eq "global_route"} {
  # the estimates of the repairs after global routing
  source $::env(GAP_PLATFORM_RC)
  set_global_routing_layer_adjustment M2-$::env(GAP_MAX_LAYER) 0.25
  set_routing_layers -signal M2-$::env(GAP_MAX_LAYER) -clock M4-$::env(GAP_MAX_LAYER)
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $::env(GAP_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $::env(GAP_OUT) w]
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path_end endpoint]]
  puts $channel "slack $pin [get_property $path_end slack]"
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    puts $channel "clock [get_full_name $pin] $arrival"
  }
}
close $channel
