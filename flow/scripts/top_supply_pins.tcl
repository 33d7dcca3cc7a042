set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set m9 [[ord::get_db_tech] findLayer M9]

set bump $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set columns [expr {int($die_width / $bump)}]
set rows [expr {int($die_height / $bump)}]
set first_x [expr {$die_width / 2.0 - $bump * ($columns - 1) / 2.0}]
set first_y [expr {$die_height / 2.0 - $bump * ($rows - 1) / 2.0}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
}

# bump pins
# a square pad on each site of the 50 um array, VDD and VSS alternating along
# rows and columns, gives a pin wherever it covers an M9 strap of its net
set count {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump}]
    set y [expr {$first_y + $row * $bump}]
    set pad [lmap value [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]] {
      expr {round($value * $dbu)}
    }]
    lassign $pad pad_x1 pad_y1 pad_x2 pad_y2
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        set x1 [expr {max([$box xMin], $pad_x1)}]
        set x2 [expr {min([$box xMax], $pad_x2)}]
        set y1 [expr {max([$box yMin], $pad_y1)}]
        set y2 [expr {min([$box yMax], $pad_y2)}]
        if {$x2 - $x1 < [$box getDX] || $y2 <= $y1} continue
        set pin [odb::dbBPin_create [$block findBTerm $net_name]]
        odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        dict incr count $net_name
      }
    }
  }
}
utl::info FLW 931 "bump pins on M9: [dict get $count VDD] VDD, [dict get $count VSS] VSS, on a $columns x $rows array"

# SRAM supply vias with an M4 pad that the kit allows, and two stacks from M5
# to M8 at each crossing
source $::env(MUSSEL_HOME)/flow/scripts/sram_pin_vias.tcl
source $::env(MUSSEL_HOME)/flow/scripts/top_stack_vias.tcl

# an unconnected supply stops the flow here
check_power_grid -net VDD
check_power_grid -net VSS

# spare cells, before global placement
source $::env(MUSSEL_HOME)/flow/scripts/spare_cells.tcl
