# clock entry
# the clk pin stands at the north end of the vertical channel, 157 um from the
# centre crossing where the tree's root buffer stands. one buffer at the pin
# drives the trunk down the channel to that root, so the chip's driver sees a
# cell input and the trunk's resistance lies behind a driver of the block's own
# choice. the tree builder, given a root cell at the crossing as its source,
# spread the top's registers over 85 ps (43 ps from the pin), so the tree is
# built from the pin and the entry goes in ahead of its root, which every
# register shares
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
$root rename clk_root

# the channel is the pass-through's fence from edge to edge, so the entry
# joins that fence to stand at the pin
foreach inst [list $entry $root] {
  lassign [$inst getLocation] x y
  set fence ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set fence $region
      }
    }
  }
  if {$fence ne ""} {
    [lindex [$fence getGroups] 0] addInst $inst
  }
  utl::info FLW 947 [format "%s (%s) at (%.3f, %.3f) um%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$fence eq "" ? "" : " in fence [$fence getName]"}]]
}

# trunk wire
# repair would buffer a wire this long, so the trunk is kept from it
set_dont_touch [get_nets clk_trunk]
create_ndr -name clock_trunk -width [list $::env(CLOCK_TRUNK_LAYER) $::env(CLOCK_TRUNK_WIDTH)] \
  -spacing [list $::env(CLOCK_TRUNK_LAYER) $::env(CLOCK_TRUNK_SPACING)]
assign_ndr -ndr clock_trunk -net clk_trunk
