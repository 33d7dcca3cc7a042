# the platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5, so its wires are estimated as M5
set_wire_rc -clock -layer M5

# router settings, when given, stay in the database from here on
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
