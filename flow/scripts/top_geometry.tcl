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

# the partition instance that a net reaches, directly or through buffers
proc partition_behind {net master {previous ""} {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $previous || [[$inst getMaster] getType] ne "CORE"} continue
    set others [lmap other [$inst getITerms] {
      if {$other eq $iterm || [$other getSigType] ne "SIGNAL"} continue
      set other
    }]
    if {[llength $others] != 1} continue
    set found [partition_behind [[lindex $others 0] getNet] $master $inst [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# partitions and the scan ports that each one's chains take
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 921 "found [llength $partitions] instances of [$partition getName], expected 4"
}

set partition_scan_pins [llength [lsearch -all -regexp [lmap mterm [$partition getMTerms] {$mterm getName}] {^scan_(in|out)\[}]]
set scan_ports [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$port getName] -> direction bit]} continue
  set owner [partition_behind [$port getNet] $partition]
  if {$owner ne ""} {
    dict lappend scan_ports $owner [list $bit $direction [$port getName]]
  }
}
foreach inst $partitions {
  set found [expr {[dict exists $scan_ports $inst] ? [llength [dict get $scan_ports $inst]] : 0}]
  if {$found != $partition_scan_pins} {
    utl::error FLW 922 "[$inst getName]: $found scan ports reach its $partition_scan_pins scan pins"
  }
  dict set scan_ports $inst [lsort -integer -index 0 [lsort -index 1 [dict get $scan_ports $inst]]]
}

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

# partition sites
# the four copies are alike, so they take the quadrants in the order of the
# lowest scan port bit that their chains reach, which is also their number in
# the distributor's rotation
set lowest_bits [lmap inst $partitions {list [lindex [dict get $scan_ports $inst] 0 0] $inst}]
set partitions [lmap pair [lsort -integer -index 0 $lowest_bits] {lindex $pair 1}]
set partition_sites [dict create]
foreach inst $partitions site [list [list $west_x $north_y R0] [list $east_x $north_y MY] \
                                    [list $west_x $south_y MX] [list $east_x $south_y R180]] {
  dict set partition_sites $inst $site
}
