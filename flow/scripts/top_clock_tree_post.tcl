# The tree builder balances the top's registers against a larger partition
# insertion delay than the views give, which left the partitions' registers
# some 85 ps ahead of the top's at the slow corner. Buffers ahead of each
# partition's clock pin bring its registers to the mean arrival of the top's
# own, both taken at the slow corner.
set ::clock_tree_built 1
source $::env(MUSSEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

set block [ord::get_db_block]
set target [mean_clock_arrival clk slow]
set view $::env(PARTITION_VIEWS)/mussel_core_slow.lib
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mussel_core"} continue
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set driver [lindex [lmap other [[$iterm getNet] getITerms] {
    if {![$other isOutputSignal]} continue
    set other
  }] 0]
  set cell [[$driver getInst] getMaster]

  set start [expr {[slow_arrival $pin] + [view_insertion $view [get_property $pin slew_max_rise]]}]
  set arrival $start
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 16} {
    insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */[$cell getName]] 0] -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    set later [expr {[slow_arrival $pin] + [view_insertion $view [get_property $pin slew_max_rise]]}]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr added
  }
  utl::info FLW 945 [format "%s: registers at %.1f ps, %d clock buffers added, now %.1f ps against %.1f ps" \
    $name $start $added $arrival $target]
}

source [file join [file dirname [info script]] clock_tree_post.tcl]
