# clock entry
# the clk pin stands at the north end of the vertical channel, 157 um from the
# centre crossing where the tree's root buffer stands. one buffer at the pin
# drives the trunk down the channel to that root, so the chip's driver sees a
# cell input and the trunk's resistance lies behind a driver of the block's own
# choice. the tree builder, given a root cell at the crossing as its source,
# spread the top's registers over 85 ps (43 ps from the pin), so the tree is
# built from the pin and the entry goes in ahead of its root, which every
# register shares. hclk gets an entry buffer too
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set port [$block findBTerm clk]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set row_height 0.27

proc insert_clock_cell {block net cell_name location name} {
  set cell [lindex [get_lib_cells */$cell_name] 0]
  set inst [$block findInst [get_full_name [insert_buffer -net $net -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net]]]
  $inst rename $name
  return $inst
}

set entry [insert_clock_cell $block clk $::env(CLOCK_ENTRY_CELL) [list $pin_x [expr {$core_top - $row_height}]] clk_entry]
set trunk [[$entry findITerm Y] getNet]
$trunk rename clk_trunk
set roots [lmap iterm [$trunk getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm getInst
}]
if {[llength $roots] != 1} {
  utl::error FLW 951 "the clk pin reaches [llength $roots] cells, not the one root buffer of the tree"
}
set root [lindex $roots 0]

# the tree builder may start the tree with a buffer of one load beside the
# pin, which then drives the whole channel down to the first branch on a wire
# of the tree's own rule. the entry takes the place of each such buffer, so
# that the trunk runs from the entry to the first branch
proc single_load {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { return "" }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
  }
  if {[llength $loads] != 1} { return "" }
  set next [[lindex $loads 0] getInst]
  if {![string match BUF* [[$next getMaster] getName]]} { return "" }
  return $next
}
while {[set next [single_load $root]] ne ""} {
  set name [$root getName]
  if {[llength [get_cells -quiet $name]] != 1} {
    utl::error FLW 990 "buffer $name ahead of the tree's first branch not found"
  }
  utl::info FLW 953 [format "%s (%s) at (%.3f, %.3f) um drives only %s: removed" $name \
    [[$root getMaster] getName] {*}[lmap v [$root getLocation] {expr {$v / double($dbu)}}] [$next getName]]
  remove_buffers $name
  if {[llength [get_cells -quiet $name]] != 0} {
    utl::error FLW 954 "buffer $name ahead of the tree's first branch was not removed"
  }
  set trunk [[$entry findITerm Y] getNet]
  set loads [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {$loads ne [list $next]} {
    utl::error FLW 991 "after removing $name the entry drives [llength $loads] cells, not [$next getName]"
  }
  set root $next
}
if {[$trunk getName] ne "clk_trunk"} {
  $trunk rename clk_trunk
}
$root rename clk_root

# hclk gets an entry buffer at its pin as well: the tree builder may hang
# several buffers on the pin net, some far from the pin (seven, one 128 um
# away, on the layout with spares), which the chip would see as wire behind a
# Liberty pin
set hclk_port [$block findBTerm hclk]
set hclk_box [$hclk_port getBBox]
set hclk_x [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2.0 / $dbu}]
set hclk_entry [insert_clock_cell $block hclk $::env(CLOCK_ENTRY_CELL) [list $hclk_x [expr {$core_top - $row_height}]] \
  hclk_entry]

# each entry joins the fence at its pin (the pass-through channel for clk,
# the register band for hclk), so that legalization keeps it there; an entry
# that no fence holds whole stops the stage
foreach inst [list $entry $root $hclk_entry] {
  lassign [$inst getLocation] x y
  set cell [$inst getBBox]
  set fence ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
          [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        set fence $region
      }
    }
  }
  if {$fence ne ""} {
    [lindex [$fence getGroups] 0] addInst $inst
  } elseif {$inst ne $root} {
    utl::error FLW 952 "[$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um lies in no fence whole"
  }
  utl::info FLW 947 [format "%s (%s) at (%.3f, %.3f) um%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$fence eq "" ? "" : " in fence [$fence getName]"}]]
}

# trunk wire
# repair would buffer a wire this long, so the trunk is kept from it
set_dont_touch [get_nets clk_trunk]
# the root stands where the tree builder puts it, which need not be under the
# pin: the trunk then steps across on the layer below in short jogs (7.4 um of
# M6 for a root 6.7 um west, about 100 ohm at the least width), so the jogs
# take the trunk's width as well
set ndr_width {}
set ndr_spacing {}
foreach layer [list $::env(CLOCK_TRUNK_JOG_LAYER) $::env(CLOCK_TRUNK_LAYER)] {
  lappend ndr_width $layer $::env(CLOCK_TRUNK_WIDTH)
  lappend ndr_spacing $layer $::env(CLOCK_TRUNK_SPACING)
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
assign_ndr -ndr clock_trunk -net clk_trunk
