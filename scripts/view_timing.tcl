# hand-off timing model of one level and corner in a one-instance wrapper
set level $::env(VIEW_LEVEL)
set model $::env(VIEW_MODEL)
set work $::env(VIEW_WORK)
file mkdir $work

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $model

# wrapper ports from the model's pins and buses
set handle [open $model]
set text [read $handle]
close $handle
set widths {}
foreach {match type from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);[^\}]*?bit_to : (\d+);} $text] {
  dict set widths $type "\[$from:$to\]"
}
set ports {}
foreach {match kind name body} [regexp -all -inline -line {^    (pin|bus)\("([^"]+)"\) \{\n(.*\n.*\n)} $text] {
  if {[string first "\[" $name] >= 0} continue
  if {![regexp {direction : (\w+);} $body -> direction]} continue
  set range ""
  if {$kind eq "bus"} {
    regexp {bus_type : (\w+);} $body -> type
    set range [dict get $widths $type]
  }
  lappend ports [list $name $direction $range]
}
if {![llength $ports]} {
  puts "view-timing: FAIL, no pins in $model"
  exit 1
}

set wrapper $work/${level}_wrapper.v
set handle [open $wrapper w]
puts $handle "module view_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  $direction $range $name;"
}
puts $handle "  $level u_view ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design view_wrapper

# the level's own constraints, drivers and loads included
cd $::env(VIEW_ROOT)
source constraints/${level}_func.sdc

set_propagated_clock [all_clocks]

# Port delays count from the clock edge here but from the reference register
# in sign-off, whose late arrival moves both input and output delays of setup
# paths and whose early arrival moves those of hold paths. Each slack is
# moved by that arrival.
set arrival {}
set handle [open $::env(VIEW_REFERENCE)]
foreach line [split [read $handle] \n] {
  lassign [split $line \t] kind clock pin late early
  if {$kind eq "reference"} {
    dict set arrival $clock [list $late $early]
  }
}
close $handle

# each port's worst slack, over the paths from an input or to an output
set out [open $work/${level}_$::env(VIEW_CORNER).tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst ""
    foreach end [sta::find_timing_paths $through $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set shift 0.0
      set launch [get_property $end startpoint_clock]
      set capture [$end target_clk]
      if {[[get_property $end startpoint] is_top_level_port] && $launch ni {NULL {}}
          && [dict exists $arrival [get_name $launch]]} {
        lassign [dict get $arrival [get_name $launch]] late early
        set shift [expr {$side eq "max" ? $shift - $late : $shift + $early}]
      }
      if {[[$end pin] is_top_level_port] && $capture ni {NULL {}} && [dict exists $arrival [get_name $capture]]} {
        lassign [dict get $arrival [get_name $capture]] late early
        set shift [expr {$side eq "max" ? $shift + $late : $shift - $early}]
      }
      set slack [expr {[sta::time_sta_ui [$end slack]] + $shift}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $shift]
      }
    }
    if {$worst ne ""} {
      puts $out [format "%s\t%s\t%.4f\t%.4f" $side $name {*}$worst]
    }
  }
}
close $out
puts "view-timing $level $::env(VIEW_CORNER): [llength $ports] ports"
