# clock arrivals of the top's registers and of the partitions' registers,
# the latter from the insertion delay that the partition's view states

# mean of the early and late insertion delay that a view states for a clock
# slew, by its rising tables
proc view_insertion {lib_file slew} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  regexp {index_1\s*\("([^"]+)"\)} $text -> index
  set slews [split $index ,]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    regexp {cell_rise\([^)]*\)\s*.\s*values\("([^"]+)"\)} [string range $text $at end] -> values
    set values [split $values ,]
    set last [expr {[llength $slews] - 1}]
    set delay [lindex $values $last]
    for {set i 1} {$i <= $last} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
        set delay [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  return [expr {$total / 2}]
}

# mean of the early and late rising arrival at a pin in one scene
proc scene_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

# the partition's registers at a corner
proc partition_arrival {pin corner} {
  set view $::env(PARTITION_VIEWS)/mussel_core_$corner.lib
  expr {[scene_arrival $pin $corner] + [view_insertion $view [get_property $pin slew_max_rise]]}
}
