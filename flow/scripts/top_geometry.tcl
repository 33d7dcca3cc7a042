set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set partition [[ord::get_db] findMaster mussel_core]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# partition columns
# the partition's pins are on M5 tracks (0.048 um pitch, 0.012 offset) and its
# width is a whole number of tracks. a copy in R0 or MX stays on the top's
# tracks at an x that is a multiple of the pitch, and a mirrored copy at an odd
# multiple of half the pitch
set pitch 0.048
set west_x [expr {ceil(($core_left + $::env(WEST_BAND)) / $pitch) * $pitch}]
set east_x [expr {floor(($west_x + $partition_width + $::env(CHANNEL_WIDTH) - $pitch / 2) / $pitch) * $pitch + $pitch / 2}]
set crossing_x [expr {($west_x + $partition_width + $east_x) / 2}]

# partition rows
# the rows stand a whole number of landing pitches apart, so that the M8
# straps, with a VDD strap on each partition's centre line, land on the same
# pads of all four copies
set landing $::env(LANDING_PITCH)
set row_step [expr {floor(($partition_height + $::env(CHANNEL_WIDTH)) / $landing) * $landing}]
set south_y [expr {round(($core_bottom + $core_top - $row_step - $partition_height) / 2 / 0.27) * 0.27}]
set north_y [expr {$south_y + $row_step}]
set crossing_y [expr {$south_y + ($partition_height + $row_step) / 2}]
