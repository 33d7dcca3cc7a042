set ::clock_tree_built 1
source $::env(MUSSEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] top_clock_entry.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] top_clock_views.tcl]

# partition clocks at the slow corner
# the tree builder balances the top's registers against a larger partition
# insertion delay than the views give, so buffers ahead of each partition's
# clock pin bring its registers to the mean arrival of the top's own
set block [ord::get_db_block]
set target [mean_clock_arrival clk slow]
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

  set start [partition_arrival $pin slow]
  set arrival $start
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 16} {
    insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */[$cell getName]] 0] -location $location \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    set later [partition_arrival $pin slow]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr added
  }
  utl::info FLW 945 [format "%s: registers at %.1f ps, %d clock buffers added, now %.1f ps against %.1f ps" \
    $name $start $added $arrival $target]
}

# clock gates at the slow corner
# the tree builder balances a gate's registers coarsely: on the layout with
# the output registers' own fence, the reorder queue's status gate and the
# buffer behind it put 14 port registers 49 ps after the mean, past the 47 ps
# (5% of the period) that port registers may lie from it. a gate whose
# registers lie more than 20 ps after the mean takes its clock one level up
# the tree, from the net that drives its leaf, where that brings them nearer
proc gate_registers {gate} {
  set pins {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} continue
      if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        lappend pins $pin
      } elseif {[string match BUF* [get_property $cell ref_name]]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      return ""
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}
set target [mean_clock_arrival clk slow]
foreach gate [get_cells -quiet * -filter "ref_name =~ ICG*"] {
  set registers [gate_registers $gate]
  if {[llength $registers] == 0} {
    utl::warn FLW 989 "[get_full_name $gate] reaches no register through buffers"
    continue
  }
  set before [mean_arrival $registers]
  if {$before eq "" || $before - $target <= 20.0} continue
  set iterm [[$block findInst [get_full_name $gate]] findITerm CLK]
  set leaf_net [$iterm getNet]
  set leaf [lindex [lmap other [$leaf_net getITerms] {
    if {![$other isOutputSignal]} continue
    $other getInst
  }] 0]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set parent_net [[$leaf findITerm A] getNet]
  if {[$parent_net isDoNotTouch] || [llength [$parent_net getBTerms]] > 0} continue
  $iterm disconnect
  $iterm connect $parent_net
  estimate_parasitics -placement
  set after [mean_arrival $registers]
  if {abs($after - $target) >= abs($before - $target)} {
    $iterm disconnect
    $iterm connect $leaf_net
    estimate_parasitics -placement
    set after $before
  }
  utl::info FLW 988 [format "%s: %d registers at %.1f ps, now %.1f ps against %.1f ps, clock from %s" \
    [get_full_name $gate] [llength $registers] $before $after $target [[$iterm getNet] getName]]
}

# long wires
# the pass-through's 257 bits run about 210 um down the channel from the
# stages in its north half to the output registers at the south edge. left to
# the slew repair of global routing, each got a strong buffer beside its
# driver, and 134 such buffers at the crossing raised the drop there from 7.2
# to 12.4 mV, so long wires are cut into lengths with buffers along them
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_tree_post.tcl]
