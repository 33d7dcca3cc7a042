# the clock entry and its trunk at each corner of the flow, on a routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  foreach pin {clk_entry/A clk_entry/Y clk_root/A clk_root/Y} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      puts "clock-entry: FAIL, no clk arrival at $pin"
      exit 1
    }
    with_output_to_variable slews [list report_slews -scene $corner -digits 2 [get_pins $pin]]
    puts "clock-entry $corner $pin arrival $late slew [string map {"\n" " "} $slews]"
  }
}
