# sign-off's side of the port timing, on its database and parasitics
package require json
suppress_message STA 1010

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# port budgets count from the register nearest the mean arrival, as in sign-off
set ::clock_tree_built 1
cd $::env(VIEW_ROOT)
source constraints/$::env(VIEW_LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# worst setup and hold of the whole level against sign-off's figures
set handle [open $::env(VIEW_SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $handle]] figures]
close $handle
set code $::env(VIEW_CORNER_CODE)
foreach side {max min} check {setup hold} {
  set mine [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set theirs [expr {[dict get $figures ${check}_slack_func_${code}_ns] * 1000.0}]
  puts [format "view-reference: worst %s %.3f ps, sign-off %.3f ps" $check $mine $theirs]
  if {abs($mine - $theirs) > 0.5} {
    puts "view-reference: FAIL, worst $check is not sign-off's"
    exit 1
  }
}

set out [open $::env(VIEW_OUT) w]

# early and late clock arrival at each reference register
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock name
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts "view-reference: $clock $name late $late early $early"
  puts $out "reference\t$clock\t$name\t$late\t$early"
}
if {![array size ::clock_arrival::chosen]} {
  puts "view-reference: FAIL, no port delay counts from a register"
  exit 1
}

# each port's worst slack, over the paths from an input or to an output
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} continue
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set ends [sta::find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    puts $out [format "%s\t%s\t%.4f" $side $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
  }
}
close $out
