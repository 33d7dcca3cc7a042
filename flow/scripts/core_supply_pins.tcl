set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# supply pads where the top's M8 straps cross the M5 straps
# the top's M8 straps of each net have a pitch of LANDING_PITCH, with a VDD
# strap on the partition's horizontal centre line and VSS halfway between, so
# every orientation of the partition lands on the same pads
set landing_pitch $::env(LANDING_PITCH)
set landing_half [expr {$::env(LANDING_HEIGHT) / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set m5 [[ord::get_db_tech] findLayer M5]

foreach net_name {VDD VSS} phase {0.0 0.5} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set base_y [expr {$centre_y + $phase * $landing_pitch}]
  set first [expr {int(ceil(($landing_half - $base_y) / $landing_pitch))}]
  set last [expr {int(floor(($die_height - $landing_half - $base_y) / $landing_pitch))}]
  set pads 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] < [$box getDX]} continue
      for {set k $first} {$k <= $last} {incr k} {
        set y [expr {$base_y + $k * $landing_pitch}]
        set y_low [expr {round(($y - $landing_half) * $dbu)}]
        set y_high [expr {round(($y + $landing_half) * $dbu)}]
        if {$y_low < [$box yMin] || $y_high > [$box yMax]} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m5 [$box xMin] $y_low [$box xMax] $y_high
        $pin setPlacementStatus FIRM
        incr pads
      }
    }
  }
  utl::info FLW 907 "$net_name: $pads M5 pads at the top's landing points"
}

# SRAM supply vias with an M4 pad that the kit allows
source $::env(MUSSEL_HOME)/flow/scripts/sram_pin_vias.tcl

# an unconnected supply stops the flow here
check_power_grid -net VDD
check_power_grid -net VSS

# spare cells, before global placement
source $::env(MUSSEL_HOME)/flow/scripts/spare_cells.tcl
