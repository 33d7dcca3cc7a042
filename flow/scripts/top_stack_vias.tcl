# metal trimmed to 11 nm beyond the cuts, north and south
proc mussel_trimmed_via {block via} {
  set name "[$via getName]_trimmed"
  set trimmed [$block findVia $name]
  if {$trimmed ne "NULL"} {
    return $trimmed
  }
  set enclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
  set cut_y_min ""
  set cut_y_max ""
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      if {$cut_y_min eq "" || [$shape yMin] < $cut_y_min} { set cut_y_min [$shape yMin] }
      if {$cut_y_max eq "" || [$shape yMax] > $cut_y_max} { set cut_y_max [$shape yMax] }
    }
  }
  set trimmed [odb::dbVia_create $block $name]
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    set y_min [$shape yMin]
    set y_max [$shape yMax]
    if {[$layer getType] eq "ROUTING"} {
      set y_min [expr {max($y_min, $cut_y_min - $enclosure)}]
      set y_max [expr {min($y_max, $cut_y_max + $enclosure)}]
    }
    odb::dbBox_create $trimmed $layer [$shape xMin] $y_min [$shape xMax] $y_max
  }
  return $trimmed
}

# rule M6.W.2 limits a stacked via from M5 to M8 to eight rows of cuts, so
# each such stack is replaced by two, 702 nm apart, where the crossing of the
# M5 and M8 shapes is tall enough for both, as on a partition's landing pad
proc mussel_double_stacked_vias {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(0.702 * $dbu)}]
  set half [expr {$step / 2}]
  set max_pad [expr {round(0.64 * $dbu)}]
  set max_rows 8
  set stack_layers {M5 M6 M7 M8}

  # the stack's vias and M6 patches by place, with the height of the crossing,
  # to which the generator stretches a via's upper metal
  set stacks {}
  set crossing {}
  set patches {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set place "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"} {
            dict lappend patches $place $swire $box
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers {}
        set rows {}
        set height 0
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
            set height [expr {max($height, [$shape yMax] - [$shape yMin])}]
          } elseif {[$layer getType] eq "CUT"} {
            lappend rows [$shape yMin]
          }
        }
        set layers [lsort -unique $layers]
        if {[llength $layers] != 2 || [lsearch $stack_layers [lindex $layers 0]] < 0
            || [lsearch $stack_layers [lindex $layers 1]] < 0} {
          continue
        }
        if {[llength [lsort -unique $rows]] > $max_rows} {
          utl::error FLW 932 "the stacked via [$via getName] at ($place) has more than $max_rows rows of cuts"
        }
        dict lappend stacks $place $swire $box $via
        if {![dict exists $crossing $place] || [dict get $crossing $place] < $height} {
          dict set crossing $place $height
        }
      }
    }
  }

  set doubled 0
  set single 0
  dict for {place members} $stacks {
    if {[dict get $crossing $place] < $step + $max_pad} {
      incr single
      continue
    }
    lassign $place x y
    foreach {swire box via} $members {
      set trimmed [mussel_trimmed_via $block $via]
      set wire_type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $trimmed $x [expr {$y - $half}] $wire_type
      odb::dbSBox_create $swire $trimmed $x [expr {$y + $half}] $wire_type
    }
    # the generator's M6 patch over the stack's pads goes with it
    if {[dict exists $patches $place]} {
      set m6 [[ord::get_db_tech] findLayer M6]
      foreach {swire box} [dict get $patches $place] {
        if {[$box getDY] > $max_pad} {
          utl::error FLW 934 "an M6 patch of [$box getDY] dbu at ($place) is taller than rule M6.W.2 allows"
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        foreach shift [list [expr {-$half}] $half] {
          lassign $rect x1 y1 x2 y2
          odb::dbSBox_create $swire $m6 $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}] DRCFILL
        }
      }
    }
    incr doubled
  }
  utl::info FLW 933 "stacks from M5 to M8: $doubled doubled, $single left single on a short crossing"
}

mussel_double_stacked_vias
