# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5, so its wires are estimated as M5.
set_wire_rc -clock -layer M5

# The router's own settings, if the tools give any, stay in the database from
# here on.
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
