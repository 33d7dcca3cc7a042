set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# y positions snapped to the M4 pitch put every macro pin on an M4 track
set snap 0.048

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set decision_memories [macros_of $block ram_1r1w_128x64]
set channel_buffers [macros_of $block fakeram_256x128]
if {[llength $decision_memories] != 2 || [llength $channel_buffers] != 2} {
  utl::error FLW 901 "expected two fakeram_256x128 and two ram_1r1w_128x64, found $channel_buffers $decision_memories"
}

set decision_master [[ord::get_db] findMaster ram_1r1w_128x64]
set buffer_master [[ord::get_db] findMaster fakeram_256x128]
set decision_width [expr {[$decision_master getWidth] / double($dbu)}]
set decision_height [expr {[$decision_master getHeight] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# the lowest pins of a decision memory stand 0.048 um above its edge, which
# an abutting channel buffer would leave no room to reach, so the two are
# kept ten M4 tracks apart
set stack_gap 0.48
set decision_y [expr {floor(($core_top - $decision_height) / $snap) * $snap}]
set buffer_y [expr {floor(($decision_y - $stack_gap - $buffer_height) / $snap) * $snap}]
set east_x [expr {$core_right - $decision_width}]

# west column, mirrored so that the pins on the macro's west side face inward
place_macro -macro_name [lindex $decision_memories 0] -location [list $core_left $decision_y] -orientation MY -exact
place_macro -macro_name [lindex $channel_buffers 0] -location [list $core_left $buffer_y] -orientation MY -exact

# east column
place_macro -macro_name [lindex $decision_memories 1] -location [list $east_x $decision_y] -orientation R0 -exact
place_macro -macro_name [lindex $channel_buffers 1] -location [list $east_x $buffer_y] -orientation R0 -exact

# logic is kept off the pin side of each column, so the pins can be reached
# and their hold buffers stand just beyond
set keep_out 3.0
create_blockage -region [list [expr {$core_left + $decision_width}] $buffer_y [expr {$core_left + $decision_width + $keep_out}] $core_top]
create_blockage -region [list [expr {$east_x - $keep_out}] $buffer_y $east_x $core_top]
