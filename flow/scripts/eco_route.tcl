# metal-only ECO, routing part: only the nets that eco_spares.tcl listed are
# routed. Every other routed net becomes a special net with its shapes as
# special wires, which the router keeps as they are, since it would otherwise
# move neighbours of the new wires. Read from DEF, because converting the
# wires of a database read from .odb crashed.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_netlist.def
set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/eco_nets.txt]
set routed [split [string trim [read $handle]] \n]
close $handle
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 967 "ECO net $name is missing or still has wires"
  }
}

# held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 968 "$held nets held as special wires, [llength $routed] to route"

# the ECO's masks are M1 up to its top layer and the vias between
set_routing_layers -signal M2-$::env(METAL_ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(METAL_ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 969 "ECO net $name was not routed"
  }
}
write_def $::env(RESULTS_DIR)/eco_routed_scratch.def
