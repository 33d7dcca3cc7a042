# spare cell groups, placed farthest first over the rows until every row point
# lies within SPARE_DISTANCE (Manhattan) of a group's centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set distance [expr {round($::env(SPARE_DISTANCE) * $dbu)}]

# group mix, in placement order, the tie cells first; each input is tied to
# the group's TIELOx1
set group_cells $::env(SPARE_CELLS)
if {[lrange $group_cells 0 3] ne {TIELOx1 1 TIEHIx1 1}} {
  utl::error FLW 976 "SPARE_CELLS must begin with one TIELOx1 and one TIEHIx1"
}
set masters {}
foreach {type count} $group_cells {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare cell ${type}_ASAP7_75t_L is not in the libraries"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend masters $master
  }
}
set group_width 0
foreach master $masters {
  incr group_width [$master getWidth]
}

# rows and the sites that placed cells already take
set rows [lsort -command {apply {{a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  expr {$ya == $yb ? [[$a getBBox] xMin] - [[$b getBBox] xMin] : $ya - $yb}
}}} [$block getRows]]
set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} continue
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    dict lappend ::spare_taken $row [list [$box xMin] [$box xMax]]
  }
}

proc site_free {row x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $::spare_taken $row]} {
    foreach span [dict get $::spare_taken $row] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        return 0
      }
    }
  }
  return 1
}

# at the top the tree's root and the partitions' clock buffers need the free
# sites of the centre crossing, so no group stands within SPARE_KEEPOUT of the
# partitions' clock pins
set keepout {}
set clock_pins {}
set partition [[ord::get_db] findMaster mussel_core]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend clock_pins $x $y
}
if {[llength $clock_pins] && [info exists ::env(SPARE_KEEPOUT)]} {
  set margin [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
  set xs [lmap {x y} $clock_pins {set x}]
  set ys [lmap {x y} $clock_pins {set y}]
  set keepout [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  utl::info FLW 975 "no spare group within $::env(SPARE_KEEPOUT) um of the partitions' clock pins:\
    ([join [lmap value $keepout {format %.2f [expr {$value / double($dbu)}]}] {, }])"
}

proc in_keepout {keepout x1 y1 x2 y2} {
  if {![llength $keepout]} {
    return 0
  }
  lassign $keepout kx1 ky1 kx2 ky2
  expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}
}

# row points every 1 um along every row
set step $dbu
set points {}
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend points $x $y
  }
}
# a target inside the keep-out moves to the nearest row point outside it
proc outside_keepout {keepout points x y} {
  if {![in_keepout $keepout $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    return [list $x $y]
  }
  set best {}
  set best_gap -1
  foreach {px py} $points {
    if {[in_keepout $keepout $px $py [expr {$px + 1}] [expr {$py + 1}]]} continue
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_gap < 0 || $gap < $best_gap} {
      set best_gap $gap
      set best [list $px $py]
    }
  }
  return $best
}

set nearest [lrepeat [expr {[llength $points] / 2}] [expr {1 << 40}]]

# the group nearest a point: the free run of sites on the closest row that
# holds every cell of the group in order, taps skipped
proc place_group {block rows masters group_width keepout number x y} {
  set candidates [lsort -integer -index 0 [lmap row $rows {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    list [expr {$dx + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
  }]]
  foreach candidate [lrange $candidates 0 400] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $group_width / 2 - [$box xMin]) / $site) * $site}]
    set start [expr {max([$box xMin], min($start, [$box xMax] - 2 * $group_width))}]
    if {[in_keepout $keepout $start [$box yMin] [expr {$start + 2 * $group_width}] [$box yMax]]} {
      lassign $keepout left bottom right top
      set start [expr {$x >= ($left + $right) / 2 ? $right + $site - ($right - [$box xMin]) % $site
                                                  : $left - 2 * $group_width - ($left - 2 * $group_width - [$box xMin]) % $site}]
    }
    set spots {}
    set cursor $start
    foreach master $masters {
      while {$cursor + [$master getWidth] <= [$box xMax] && ![site_free $row $cursor [$master getWidth]]} {
        incr cursor $site
      }
      if {$cursor + [$master getWidth] > [$box xMax] || $cursor - $start > 3 * $group_width} break
      lappend spots $cursor
      incr cursor [$master getWidth]
    }
    if {[llength $spots] != [llength $masters]} continue
    set last [lindex $masters end]
    if {[in_keepout $keepout [lindex $spots 0] [$box yMin] [expr {[lindex $spots end] + [$last getWidth]}] [$box yMax]]} continue
    set cells {}
    set kinds [dict create]
    foreach master $masters spot $spots {
      set type [lindex [split [$master getName] _] 0]
      dict incr kinds $type
      set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $number $type [dict get $kinds $type]]]
      $inst setOrient [$row getOrient]
      $inst setLocation $spot [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $row [list $spot [expr {$spot + [$master getWidth]}]]
      lappend cells $inst
    }
    return $cells
  }
  utl::error FLW 971 "no row near ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}]) has room for a spare group"
}

# the first group goes nearest the centre of the rows, each later one to the
# row point farthest from every group so far
set sum_x 0
set sum_y 0
foreach {x y} $points {
  incr sum_x $x
  incr sum_y $y
}
set count [expr {[llength $points] / 2}]
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]
set best [expr {1 << 40}]
foreach {x y} $points {
  set gap [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$gap < $best} {
    set best $gap
    set first [list $x $y]
  }
}

set groups {}
set next $first
while {1} {
  set next [outside_keepout $keepout $points {*}$next]
  set cells [place_group $block $rows $masters $group_width $keepout [llength $groups] {*}$next]
  set left [[lindex $cells 0] getBBox]
  set right [[lindex $cells end] getBBox]
  set centre_x [expr {([$left xMin] + [$right xMax]) / 2}]
  set centre_y [expr {([$left yMin] + [$left yMax]) / 2}]
  lappend groups $cells
  if {abs($centre_x - [lindex $next 0]) + abs($centre_y - [lindex $next 1]) > $distance} {
    utl::error FLW 974 "spare group [llength $groups] landed at ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]), too far from its row point"
  }

  set farthest -1
  set index 0
  foreach {x y} $points {
    set gap [expr {min([lindex $nearest $index], abs($x - $centre_x) + abs($y - $centre_y))}]
    lset nearest $index $gap
    if {$gap > $farthest} {
      set farthest $gap
      set next [list $x $y]
    }
    incr index
  }
  if {$farthest <= $distance} break
}

# tie-offs: every input of a group on its TIELOx1; outputs stay open
foreach cells $groups {
  set tie [lindex $cells 0]
  set net [odb::dbNet_create $block "[$tie getName]_net"]
  [$tie findITerm L] connect $net
  foreach inst [lrange $cells 2 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}
global_connect

# repair and resizing leave the spares and their tie nets alone
foreach cells $groups {
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  [[[lindex $cells 0] findITerm L] getNet] setDoNotTouch 1
}

# a group inside a unit's fence joins that fence
foreach cells $groups {
  set box [[lindex $cells 0] getBBox]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        foreach inst $cells {
          $group addInst $inst
        }
        utl::info FLW 972 "spare group [lindex [split [[lindex $cells 0] getName] _] 1] joins fence [$group getName]"
        break
      }
    }
  }
}

utl::info FLW 973 "[llength $groups] spare groups of [llength $masters] cells,\
  [llength $groups] x [llength $masters] = [expr {[llength $groups] * [llength $masters]}] spares;\
  every row point within [format %.1f [expr {$farthest / double($dbu)}]] um of a group"
