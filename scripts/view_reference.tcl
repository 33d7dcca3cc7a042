# early and late clock arrival at the register that sign-off's port budgets count from
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

cd $::env(VIEW_ROOT)
source constraints/$::env(VIEW_LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# sign-off names the register and its arrival midway between early and late
set handle [open $::env(VIEW_SIGNOFF_TSV)]
set references [lsearch -all -inline [split [read $handle] \n] "reference\t*"]
close $handle
if {![llength $references]} {
  puts "view-reference: FAIL, no reference register in $::env(VIEW_SIGNOFF_TSV)"
  exit 1
}

set out [open $::env(VIEW_OUT) w]
foreach line $references {
  lassign [split $line \t] kind clock name midway
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  report_arrival $pin
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set gap [expr {($late + $early) / 2.0 - $midway * 1000.0}]
  puts "view-reference: $clock $name late $late early $early, midway off sign-off's by $gap ps"
  if {abs($gap) > 0.5} {
    puts "view-reference: FAIL, the arrival at $name is not sign-off's"
    exit 1
  }
  puts $out "$clock $name $late $early"
}
close $out
