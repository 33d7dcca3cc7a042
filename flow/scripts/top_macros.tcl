source [file join [file dirname [info script]] top_geometry.tcl]

# partitions 2 x 2, pin edges facing the horizontal channel

place_macro -macro_name u_core0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_core1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_core2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name u_core3 -location [list $east_x $south_y] -orientation R180 -exact

# SRAMs against the east edge, pins facing west
# the reorder banks stand on either side of the horizontal channel's centre
# line, the fallback buffer's channel words above them and its decisions below
proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set reorder {}
set fallback {}
foreach inst [concat [macros_of $block fakeram_256x64] [macros_of $block fakeram_256x128]] {
  if {[string match *reorder* [$inst getName]]} {
    lappend reorder $inst
  } else {
    lappend fallback $inst
  }
}
set fallback [lsort -command {apply {{a b} {expr {[[$b getMaster] getHeight] - [[$a getMaster] getHeight]}}}} $fallback]
set stack [list [lindex $fallback 0] {*}$reorder [lindex $fallback 1]]

# abutting SRAMs leave the lowest pins and the M4 supply stripes of one too
# close to the edge of the next, so the stack keeps ten M4 tracks between
# neighbours
set stack_gap 0.48
set reorder_height [expr {[[[lindex $reorder 0] getMaster] getHeight] / double($dbu)}]
set y [expr {$crossing_y + $reorder_height + $stack_gap * 2.5 + [[[lindex $stack 0] getMaster] getHeight] / double($dbu)}]
foreach inst $stack {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [expr {$y - [[$inst getMaster] getHeight] / double($dbu) - $stack_gap}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] [expr {round($y / $pitch) * $pitch}]] -orientation R0 -exact
}

# unit fences
# the band fences are centred on the horizontal channel and only as tall as
# their cells need at FENCE_DENSITY, so that wide buses stay compact. the
# register block has its own fence under its AHB pins, because its buses
# dropping into the centred fence crowded the band's corner past what detailed
# routing could clear. repair buffers join no fence
set sram_x [expr {$core_right - [[[lindex $stack 0] getMaster] getWidth] / double($dbu)}]
set halo 1.0
set bands [list \
  west_band {u_*reset_sync.* u_distributor.* u_config_link.*} \
    [list $core_left [expr {$west_x - $halo}]] \
  register_band {u_register_block.*} \
    [list $core_left [expr {$west_x - $halo}]] \
  east_band {u_drain_control.* u_reorder.* u_fallback_buffer.*} \
    [list [expr {$east_x + $partition_width + $halo}] [expr {$sram_x - $halo}]] \
  pass_through {u_pass_through.*} \
    [list [expr {$west_x + $partition_width + $halo}] [expr {$east_x - $halo}]]]

foreach {name patterns columns} $bands {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
        break
      }
    }
  }

  lassign $columns left right
  if {$name eq "pass_through"} {
    set boxes [list [list $left $north_y $right $core_top] [list $left $core_bottom $right [expr {$south_y + $partition_height}]]]
  } elseif {$name eq "register_band"} {
    set height [expr {$area / ($right - $left) / $::env(FENCE_DENSITY)}]
    set boxes [list [list $left [expr {$core_top - $height}] $right $core_top]]
  } else {
    set half_height [expr {$area / ($right - $left) / $::env(FENCE_DENSITY) / 2}]
    set boxes [list [list $left [expr {max($core_bottom, $crossing_y - $half_height)}] $right [expr {min($core_top, $crossing_y + $half_height)}]]]
  }

  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set where [lmap box $boxes {format "(%.2f %.2f) (%.2f %.2f)" {*}$box}]
  utl::info FLW 920 "$name: [llength $members] cells, [format %.0f $area] um2, in [join $where {, }]"
}
