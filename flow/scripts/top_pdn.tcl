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

# M8 carries a VDD strap on each partition's centre line, so that its stacked
# vias land on the partitions' M5 pads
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

# bumps on a centred 50 um array, with an M9 pair straddling each bump column
set bump $::env(BUMP_PITCH)
set bump_columns [expr {int($die_width / $bump)}]
set first_bump_x [expr {$die_width / 2.0 - $bump * ($bump_columns - 1) / 2.0}]
set m9_pitch $::env(M9_PITCH)
set m9_offset [expr {fmod($first_bump_x - $m9_pitch / 4.0 - $core_left + $m9_pitch, $m9_pitch)}]
# most of the top's drop is the mesh's spreading resistance between bumps
# 100 um apart, hence M8 straps of the kit's largest width and M9 at half the
# landing pitch
set m8_width $::env(M8_WIDTH)
set m9_width $::env(M9_WIDTH)

set strap_width $::env(M5_STRAP_WIDTH)
set strap_pitch $::env(M5_STRAP_PITCH)

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $landing -spacing [expr {$landing / 2.0 - $m8_width}] \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# default via arrays above M6 break the spacing rules of V6 and V8, and the
# full crossing would give an M6 pad 1.5 um tall where rule M6.W.2 allows
# 640 nm, so a stack from M5 to M8 takes at most eight rows of cuts (600 nm).
# top_stack_vias.tcl then doubles each stack
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM M4 stripes to the M5 straps, one cut each as in the partition
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1

# partitions: stacked vias from the M8 straps to the M5 pads
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mussel_core \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
