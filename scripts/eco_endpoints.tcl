# slack at the ECO's endpoints on a sign-off run's database and parasitics,
# one corner a session
suppress_message STA 1010

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
cd $::env(ECO_ROOT)
source constraints/mussel_top_func.sdc
set_propagated_clock [all_clocks]

set side [expr {$::env(ECO_CHECK) eq "setup" ? "max" : "min"}]
set found 0
foreach role {write_pending hreadyout hresp} {
  set cells [get_cells -quiet "u_register_block.${role}*"]
  if {[llength $cells] != 1} {
    puts "eco-endpoints: FAIL, [llength $cells] flops match u_register_block.$role"
    exit 1
  }
  set ends [sta::find_timing_paths -to [get_pins [get_full_name $cells]/D] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "eco-endpoints: FAIL, no $::env(ECO_CHECK) path to $role"
    exit 1
  }
  set path [lindex $ends 0]
  puts [format "eco-endpoints\t%s\t%s\t%s\t%.1f" $::env(ECO_LABEL) $::env(ECO_CHECK) $role \
    [sta::time_sta_ui [$path slack]]]
  incr found
}
