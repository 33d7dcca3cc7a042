source [file join [file dirname [info script]] top_geometry.tcl]

# partitions 2 x 2, pin edges facing the horizontal channel
foreach inst $partitions {
  lassign [dict get $partition_sites $inst] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# SRAMs against the east edge, pins facing west
# the reorder banks stand on either side of the horizontal channel's centre
# line, the fallback buffer's channel words above them and its decisions below.
# an SRAM belongs to the unit whose output ports its read data reaches first,
# and the two reorder banks keep the database's order
proc output_reached {inst} {
  set nets [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  set seen [dict create]
  for {set level 0} {$level < 16 && [llength $nets] > 0} {incr level} {
    set reached [lsort -unique [lmap net $nets {
      if {[llength [$net getBTerms]] == 0} continue
      regsub {_.*} [[lindex [$net getBTerms] 0] getName] {}
    }]]
    if {[llength $reached] > 0} {
      return $reached
    }
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] getType] ne "CORE"} continue
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set reorder {}
set fallback {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || $master eq $partition} continue
  switch [output_reached $inst] {
    dec {lappend reorder $inst}
    fb {lappend fallback $inst}
    default {utl::error FLW 923 "[$inst getName]: its read data reaches neither the decoded nor the fallback output"}
  }
}
if {[llength $reorder] != 2 || [llength $fallback] != 2} {
  utl::error FLW 924 "found [llength $reorder] reorder and [llength $fallback] fallback SRAMs, expected 2 of each"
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
# routing could clear. the pass-through's output registers have a fence of
# their own over its outputs on the south edge, as tall as they need, and the
# channel rows between it and the crossing are left free for the repeaters of
# the 210 um wires from the stages. those wires start at inverters behind the
# stage flops, which carry no unit name and join no fence, and so do the
# repeaters that repair puts behind them; with a fence down the whole channel
# repair put some 950 of them at the crossing, where the drop rose to 1.75%
set sram_x [expr {$core_right - [[[lindex $stack 0] getMaster] getWidth] / double($dbu)}]
set halo 1.0
set bands [list \
  west_band {u_*reset_sync.* u_distributor.* u_config_link.*} \
    [list $core_left [expr {$west_x - $halo}]] \
  register_band {u_register_block.*} \
    [list $core_left [expr {$west_x - $halo}]] \
  east_band {u_drain_control.* u_reorder.* u_fallback_buffer.*} \
    [list [expr {$east_x + $partition_width + $halo}] [expr {$sram_x - $halo}]] \
  pass_through_out {u_pass_through.out_*} \
    [list [expr {$west_x + $partition_width + $halo}] [expr {$east_x - $halo}]] \
  pass_through {u_pass_through.*} \
    [list [expr {$west_x + $partition_width + $halo}] [expr {$east_x - $halo}]]]

set fenced [dict create]
foreach {name patterns columns} $bands {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [dict exists $fenced [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        dict set fenced [$inst getName] 1
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
        break
      }
    }
  }

  # Logic that synthesis names _N_ carries no unit name. Kept out of the east
  # band, the drain control's and the fallback buffer's logic piled up against
  # the fence at the channel's east end, where detailed routing left 109
  # markers. A cell without a unit name joins the band when its signal nets
  # reach the band's cells within three such cells and reach no other named
  # cell. Nets of more than 32 pins (selects, enables) do not count.
  if {$name eq "east_band"} {
    set joined [dict create]
    foreach inst $members {
      dict set joined [$inst getName] 1
    }
    for {set step 0} {$step < 3} {incr step} {
      set added {}
      foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match {_*} $inst_name] || [dict exists $joined $inst_name]} continue
        set reach 0
        set foreign 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $inst_name || [string match {_*} $other_name] && ![dict exists $joined $other_name]} continue
            if {[dict exists $joined $other_name]} {
              set reach 1
            } elseif {[[$other_inst getMaster] getType] ne "BLOCK"} {
              set foreign 1
            }
          }
        }
        if {$reach && !$foreign} {
          lappend added $inst
        }
      }
      foreach inst $added {
        dict set joined [$inst getName] 1
        dict set fenced [$inst getName] 1
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
      }
      utl::info FLW 926 "east_band: [llength $added] cells without a unit name join at step [expr {$step + 1}]"
    }
  }

  lassign $columns left right
  if {[llength $members] == 0} {
    utl::error FLW 925 "fence $name has no cells"
  }
  if {$name eq "pass_through"} {
    set boxes [list [list $left $north_y $right $core_top]]
  } elseif {$name eq "pass_through_out"} {
    set height [expr {$area / ($right - $left) / $::env(FENCE_DENSITY)}]
    set boxes [list [list $left $core_bottom $right [expr {$core_bottom + $height}]]]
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
