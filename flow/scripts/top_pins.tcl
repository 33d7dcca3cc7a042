source [file join [file dirname [info script]] top_geometry.tcl]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# interfaces on their edges
# the streaming ports stand beside the horizontal channel where their units are
# fenced, and the pass-through enters and leaves over the vertical channel that
# holds its stages
set reach 70.0
set pass_through [list [expr {$crossing_x - $reach}] [expr {$crossing_x + $reach}]]
set west_of_it [list 0 [expr {$crossing_x - $reach}]]

set span 60.0
set beside_crossing [list [expr {$crossing_y - $span}] [expr {$crossing_y + $span}]]

set_io_pin_constraint -region left:[join $beside_crossing -] -pin_names [get_ports ch_*]
set_io_pin_constraint -region top:[join $pass_through -] -pin_names [get_ports pt_in_*]
set_io_pin_constraint -region bottom:[join $pass_through -] -pin_names [get_ports pt_out_*]
set_io_pin_constraint -region top:[join $west_of_it -] -pin_names [get_ports {ahb_* hclk hresetn rst_n}]

# scan pins on either side of the pass-through, each next to the partitions
# whose chains it carries. the partitions are placed after this step, so the
# side of each comes from its site
set east_of_it [list [expr {$crossing_x + $reach}] [expr {$die_width - 1.0}]]
set east_scan {}
foreach inst $partitions {
  if {[lindex [dict get $partition_sites $inst] 0] > $crossing_x} {
    lappend east_scan {*}[lmap port [dict get $scan_ports $inst] {lindex $port 2}]
  }
}
set west_scan [lmap port [get_ports scan_*] {
  if {[get_name $port] in $east_scan} continue
  get_name $port
}]
set_io_pin_constraint -region bottom:[join $west_of_it -] -pin_names $west_scan
set_io_pin_constraint -region bottom:[join $east_of_it -] -pin_names $east_scan

# the SRAMs along the east edge block M1 to M4 only, and the pin placer
# refuses an edge that a macro touches, so the output pins are placed here on
# M6 over them, spread evenly on its tracks
set east_pins [lsort -dictionary [lmap port [get_ports {dec_* fb_*}] {get_name $port}]]
set track_count [expr {int(2 * $span / 0.064)}]
set first_track [expr {ceil(([lindex $beside_crossing 0] - 0.016) / 0.064)}]
set step [expr {$track_count / [llength $east_pins]}]
set index 0
foreach name $east_pins {
  set y [expr {($first_track + $index * $step) * 0.064 + 0.016}]
  place_pin -pin_name $name -layer M6 -location [list $die_width $y] -pin_size {0.256 0.032} -force_to_die_boundary
  incr index
}

# clk at the north end of the vertical channel, above the centre crossing
# where the four partitions have their clock pins
place_pin -pin_name clk -layer M7 -location [list [expr {round($crossing_x / 0.064) * 0.064 + 0.016}] $die_height] \
  -pin_size {0.032 0.256} -force_to_die_boundary
