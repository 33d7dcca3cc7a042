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

# long wires
# the pass-through's 257 bits run 150 um down the channel from the stages at
# the crossing to the output registers at the south edge. left to the slew
# repair of global routing, each got a strong buffer beside its driver, and
# 134 such buffers at the crossing raised the drop there from 7.2 to 12.4 mV,
# so long wires are cut into lengths with buffers along them
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_tree_post.tcl]
