add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]

set strap_width $::env(M5_STRAP_WIDTH)
set strap_pitch $::env(M5_STRAP_PITCH)

# VDD straps sit on the vertical centre line and every pitch from it, and VSS
# straps halfway between, so the straps of a mirrored copy fall on the same
# tracks. the first strap from the west is whichever net comes first, so that
# the last one mirrors it
set centre_x [expr {$die_width / 2.0}]
set strap_offset [expr {fmod($centre_x - $core_x, $strap_pitch)}]
set first_net POWER
if {$strap_offset >= $strap_pitch / 2.0} {
  set strap_offset [expr {$strap_offset - $strap_pitch / 2.0}]
  set first_net GROUND
}

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset -starts_with $first_net
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs' own M4 straps join the M5 straps above them through one cut
# each, whose M4 pad sram_pin_vias.tcl then trims to a height that the kit
# allows (rule M4.W.3)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 ram_1r1w_128x64} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
