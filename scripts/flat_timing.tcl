# inputs, one corner a session
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set skew_limit 100.0
file mkdir $report_dir

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, the partition netlist under each of its instances
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mussel_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == mussel_core" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  puts "flat-timing $corner: FAIL, [llength $partitions] partition instances linked, not 4"
  exit 1
}

# parasitics and clock trees come with a sign-off run of each level, and port
# budgets then count from the mean clock arrival. the placed netlists have
# neither, so their clocks stay ideal and skew is not measured
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  puts "flat-timing $corner: top parasitics from $::env(FLAT_TOP_SPEF)"
} else {
  puts "flat-timing $corner: no top parasitics"
}
if {$::env(FLAT_CORE_SPEF) ne ""} {
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_CORE_SPEF)
  }
  puts "flat-timing $corner: partition parasitics from $::env(FLAT_CORE_SPEF) under $partitions"
} else {
  puts "flat-timing $corner: no partition parasitics"
}
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "flat-timing $corner: $::env(FLAT_CLOCKS) clocks"

# worst and total slack
proc slack_figure {command} {
  with_output_to_variable text [concat $command -digits 2]
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    puts "flat-timing: FAIL, cannot read '$text' from $command"
    exit 1
  }
  return $value
}

if {$corner eq "fast"} {
  set side min
  set check hold
} else {
  set side max
  set check setup
}
set wns [slack_figure [list report_worst_slack -$side]]
set tns [slack_figure [list report_tns -$side]]
report_checks -path_delay $side -group_path_count 20 -format end > $report_dir/$check.end.rpt
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/$check.paths.rpt

# clock arrival at every clk register of both levels
proc clock_arrivals {partitions} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate]} continue
    set level top
    set name [get_full_name $pin]
    foreach instance $partitions {
      if {[string first "$instance/" $name] == 0} {
        set level $instance
      }
    }
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set level "$level SRAMs"
    }
    dict lappend arrivals $level [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

set skew 0.0
set lines {}
if {$propagated} {
  set arrivals [clock_arrivals $partitions]
  set all {}
  foreach level [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $level]
    if {![string match "* SRAMs" $level]} {
      lappend all {*}$values
    }
    lappend lines [format "  %-14s %6d clock pins, insertion %7.1f to %7.1f ps" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {![llength $all]} {
    puts "flat-timing $corner: FAIL, no clk registers were timed"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  set skew [expr {$latest - $earliest}]
}

# summary
set failures {}
if {$wns < 0} {
  lappend failures "$check slack $wns ps"
}
if {$skew > $skew_limit} {
  lappend failures [format "clk skew %.1f ps" $skew]
}
puts [format "flat-timing %s: %s WNS %.2f ps, TNS %.2f ps" $corner $check $wns $tns]
if {$propagated} {
  puts [format "flat-timing %s: clk skew %.1f ps across %d registers (target %.0f ps), insertion %.1f to %.1f ps" \
    $corner $skew [llength $all] $skew_limit $earliest $latest]
  puts [join $lines "\n"]
} else {
  puts "flat-timing $corner: clk skew not measured with ideal clocks"
}
if {[llength $failures]} {
  puts "flat-timing $corner: FAIL, [join $failures {, }]"
  exit 1
}
puts "flat-timing $corner: PASS"
