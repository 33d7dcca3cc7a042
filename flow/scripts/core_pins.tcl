set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc bus_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# south edge pins in data-flow order, west to east
# clk is last, at the east end, so that the four copies at the top bring their
# clock pins together at the centre crossing
set order {}
foreach pattern {
  in_free in_valid in_first in_abort in_sequence* in_framing in_data*
  cfg_limit* cfg_threshold* cfg_seed* cfg_fallback
  rst_n scan_en scan_in* scan_out*
  ret_request ret_grant ret_copy sts_sequence* sts_iterations* sts_failed sts_framing sts_fallback
  ret_valid ret_kind ret_data*
  clk
} {
  foreach name [bus_bits $block $pattern] {
    if {$name ni $order} {
      lappend order $name
    }
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $order} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 902 "ports with no place on the pin edge: $missing"
}

# free M5 tracks, leaving each strap its width and a spacing on both sides
set track_offset 0.012
set track_pitch 0.048
set strap_width $::env(M5_STRAP_WIDTH)
set strap_pitch $::env(M5_STRAP_PITCH)
set strap_phase [expr {fmod($die_width / 2.0, $strap_pitch / 2.0)}]
set clearance [expr {$strap_width / 2.0 + 0.144}]
set edge_margin 1.0
set tracks {}
for {set x $track_offset} {$x < $die_width - $edge_margin} {set x [expr {$x + $track_pitch}]} {
  if {$x < $edge_margin} continue
  set from_strap [expr {fmod($x - $strap_phase + $strap_pitch, $strap_pitch / 2.0)}]
  if {$from_strap < $clearance || $strap_pitch / 2.0 - $from_strap < $clearance} continue
  lappend tracks $x
}
if {[llength $tracks] < [llength $order]} {
  utl::error FLW 903 "[llength $order] pins but only [llength $tracks] free M5 tracks on the south edge"
}

# spread evenly over the free tracks
set step [expr {double([llength $tracks] - 1) / ([llength $order] - 1)}]
set index 0
foreach name $order {
  set x [lindex $tracks [expr {int(round($index * $step))}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
