# the SRAMs have no layout, so the grid's via onto an SRAM supply stripe is all
# the M4 drawn there, and a pad that is an even multiple of the M4 width (96 nm
# on the stripes) breaks rule M4.W.3. each such via is replaced on the same cut
# by one whose pad is the largest odd multiple within it (72 nm)

proc mussel_replace_sram_pin_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set m5 [$tech findLayer M5]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round(0.024 * $dbu)}]

  set replaced 0
  set vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match "via4_5_*" [$via getName]]} {
          continue
        }
        # the via's M4 pad and its single cut, in the via's own frame
        set m4_box ""
        set cuts {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          if {[$layer getName] eq "M4"} {
            set m4_box $shape
          } elseif {[$layer getName] eq "V4"} {
            lappend cuts $shape
          }
        }
        if {$m4_box eq "" || [llength $cuts] != 1} {
          continue
        }
        # the largest odd multiple of the M4 width within the pad
        set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
        if {$height % (2 * $width) != 0} {
          continue
        }
        set pad [expr {$height - $width}]
        set cut [lindex $cuts 0]
        set pad_width [expr {[$m4_box xMax] - [$m4_box xMin]}]
        set name "mussel_via4_5_${pad_width}_$pad"
        if {![dict exists $vias $name]} {
          set new [$block findVia $name]
          if {$new eq "NULL"} {
            set new [odb::dbVia_create $block $name]
            set half_w [expr {$pad_width / 2}]
            set half_h [expr {$pad / 2}]
            odb::dbBox_create $new $m4 [expr {-$half_w}] [expr {-$half_h}] $half_w $half_h
            odb::dbBox_create $new $v4 [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
            odb::dbBox_create $new $m5 [expr {-$half_w}] [expr {-$half_h}] $half_w $half_h
          }
          dict set vias $name $new
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set wire_type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $vias $name] $centre_x $centre_y $wire_type
        incr replaced
      }
    }
  }
  utl::info FLW 935 "SRAM supply vias with a trimmed M4 pad: $replaced"
}

mussel_replace_sram_pin_vias
