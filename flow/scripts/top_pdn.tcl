# The top's mesh is on M8 and M9 alone, VDD and VSS alternating every half
# landing pitch. M9 runs north to south with a pair straddling each bump
# column. M8 runs east to west with a VDD strap on each partition's centre
# line, so its stacked vias land on the partitions' M5 pads. The top's own rows
# take M1 and M2 rails and M5 straps in the bands and channels, and reach M8
# through stacked vias.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

set partition_centre_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mussel_core"} {
    set box [$inst getBBox]
    lappend partition_centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

set landing $::env(LANDING_PITCH)
foreach y $partition_centre_y {
  set phase [expr {fmod($y - [lindex $partition_centre_y 0], $landing)}]
  if {abs($phase) > 0.001 && abs($phase - $landing) > 0.001} {
    utl::error FLW 930 "partition centre at y $y is off the landing pitch"
  }
}
set m8_offset [expr {fmod([lindex $partition_centre_y 0] - $core_bottom, $landing)}]

# bumps on a centred 50 um array; each M9 pair straddles its bump column
set bump $::env(BUMP_PITCH)
set bump_columns [expr {int($die_width / $bump)}]
set first_bump_x [expr {$die_width / 2.0 - $bump * ($bump_columns - 1) / 2.0}]
set m9_offset [expr {fmod($first_bump_x - $landing / 4.0 - $core_left + $landing, $landing)}]

set strap_width $::env(M5_STRAP_WIDTH)
set strap_pitch $::env(M5_STRAP_PITCH)

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $landing -spacing [expr {$landing / 2.0 - 1.6}] \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $landing -spacing [expr {$landing / 2.0 - 1.6}] \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Default via arrays above M6 break the spacing rules of V6 and of V8.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply stripes join the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions: stacked vias from the M8 straps to the M5 pads
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mussel_core \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078}
