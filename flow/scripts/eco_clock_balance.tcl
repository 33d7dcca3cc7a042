# partition clocks on the extracted wires
# the tree's stage balances the partitions on placement estimates, which leave
# the routed partitions off the mean arrival that every port budget counts
# from, early or late, so they are balanced again here

source [file join [file dirname [info script]] top_clock_views.tcl]

# the constraints again, for the mean clock arrival on the extracted wires
set ::clock_tree_built 1
source $::env(MUSSEL_SDC)
set_propagated_clock [all_clocks]

# the larger miss of a partition's registers at either corner
proc balance_miss {pin fast_target slow_target} {
  expr {max(abs($fast_target - [partition_arrival $pin fast]), abs($slow_target - [partition_arrival $pin slow]))}
}

# the delay buffers ahead of a partition's clock pin, nearest the pin first
proc delay_chain {pin name} {
  set chain {}
  set chain_pin $pin
  while {1} {
    set chain_driver [get_pins -quiet -of_objects [get_nets -of_objects $chain_pin] -filter "direction == output"]
    if {$chain_driver eq ""} break
    set chain_cell [get_cells -of_objects $chain_driver]
    if {![string match "${name}_clock_*" [get_full_name $chain_cell]]} break
    lappend chain $chain_cell
    set chain_pin [get_pins -of_objects $chain_cell -filter "direction == input"]
  }
  return $chain
}

set ::clock_balance_nets {}
set block [ord::get_db_block]
set target [mean_clock_arrival clk fast]
set slow_target [mean_clock_arrival clk slow]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mussel_core"} continue
  set inst
}]
foreach inst $partitions {
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set driver [lindex [lmap other [[$iterm getNet] getITerms] {
    if {![$other isOutputSignal]} continue
    set other
  }] 0]
  set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]

  set start [partition_arrival $pin fast]
  set slow_start [partition_arrival $pin slow]

  # a partition that the tree's stage left late loses delay buffers, one at a
  # time from the pin, while that brings both corners nearer their targets
  set removed 0
  foreach chain_cell [delay_chain $pin $name] {
    set input [get_pins -of_objects $chain_cell -filter "direction == input"]
    set output [get_pins -of_objects $chain_cell -filter "direction == output"]
    set fast_arrival [partition_arrival $pin fast]
    set slow_arrival [partition_arrival $pin slow]
    set fast_then [expr {$fast_arrival - [scene_arrival $output fast] + [scene_arrival $input fast]}]
    set slow_then [expr {$slow_arrival - [scene_arrival $output slow] + [scene_arrival $input slow]}]
    if {max(abs($target - $fast_then), abs($slow_target - $slow_then)) >= [balance_miss $pin $target $slow_target]} break
    if {[llength [get_cells -quiet [get_full_name $chain_cell]]] != 1} {
      utl::error FLW 948 "delay buffer [get_full_name $chain_cell] not found"
    }
    set chain_name [get_full_name $chain_cell]
    remove_buffers $chain_name
    if {[llength [get_cells -quiet $chain_name]] != 0} {
      utl::error FLW 949 "delay buffer $chain_name was not removed"
    }
    incr removed
  }
  if {$removed > 0} {
    lappend ::clock_balance_nets [get_full_name [get_nets -of_objects $pin]]
  }

  set arrival [partition_arrival $pin fast]
  set step 12.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 4} {
    insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
      -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance
    set later [partition_arrival $pin fast]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr added
  }

  # the delay buffers ahead of the pin are sized for both corners at once,
  # because buffers slow down by about 1.6 times from the fast corner to the
  # slow one and the partitions' trees by less
  set chain [delay_chain $pin $name]
  set best_miss [balance_miss $pin $target $slow_target]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach chain_cell $chain {
      set best_cell [get_property $chain_cell ref_name]
      foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
        replace_cell $chain_cell [lindex [get_lib_cells */${size}_ASAP7_75t_L] 0]
        set miss [balance_miss $pin $target $slow_target]
        if {$miss < $best_miss} {
          set best_miss $miss
          set best_cell ${size}_ASAP7_75t_L
        }
      }
      replace_cell $chain_cell [lindex [get_lib_cells */$best_cell] 0]
    }
  }
  set arrival [partition_arrival $pin fast]
  utl::info FLW 946 [format "%s: registers at %.1f ps (fast) and %.1f ps (slow), %d buffers removed and %d added, now %.1f and %.1f ps against %.1f and %.1f ps" \
    $name $start $slow_start $removed $added $arrival [partition_arrival $pin slow] $target $slow_target]
}
