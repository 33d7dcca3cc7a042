# metal-only ECO, logic part: writes to read-only registers get the ERROR
# response. Spares are connected on the routed base database, and the nets
# whose pins change lose their wires for the router; no cell is added, moved,
# resized or removed.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the register block's flops whose D inputs change
set flops [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^u_register_block\.(write_pending|hreadyout|hresp)\$} [$inst getName] -> role]} {
    if {[dict exists $flops $role]} {
      utl::error FLW 960 "two flops for u_register_block.$role"
    }
    dict set flops $role $inst
  }
}
if {[dict size $flops] != 3} {
  utl::error FLW 961 "found [dict size $flops] of the register block's write_pending, hreadyout and hresp flops"
}

# port signals, each from the net where the register block's logic reads it:
# past the port's input buffer and any hold buffers in line with it, so that
# the new paths keep the hold delay of the old ones
proc port_signal {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "no port $port"
  }
  set net [$bterm getNet]
  set buffers 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
    incr buffers
  }
  if {$buffers == 0} {
    utl::error FLW 963 "port $port does not reach its loads through a buffer"
  }
  return $net
}
set signals [dict create]
foreach {name port} {hresetn hresetn hsel ahb_hsel hready ahb_hready htrans1 ahb_htrans[1] hwrite ahb_hwrite
                     a2 ahb_haddr[2] a3 ahb_haddr[3] a4 ahb_haddr[4] a5 ahb_haddr[5]} {
  dict set signals $name [port_signal $port]
}

# the layers that the ECO may change; sign-off's [frozen] table holds the rest
set eco_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend eco_layers [$layer getName]
  if {[$layer getName] eq $::env(METAL_ECO_TOP_LAYER)} break
}
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}
proc within_eco_layers {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::eco_layers} {
      return 0
    }
  }
  return 1
}

# a port signal routed beyond the ECO's layers is taken after one of the hold
# buffers that it drives, the first by name whose output net lies within them.
# The new gates then see the signal one buffer later, which only adds to their
# hold
foreach name [dict keys $signals] {
  set net [dict get $signals $name]
  if {[within_eco_layers $net]} continue
  set taps {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match hold* [$inst getName]]
        || ![string match {BUF*} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [within_eco_layers $output]} {
      lappend taps [list [$inst getName] $output]
    }
  }
  if {[llength $taps] == 0} {
    utl::error FLW 986 "port signal $name: [$net getName] runs on [join [wire_layers $net] {, }] and drives no hold\
      buffer whose output net lies within [join $::eco_layers {, }]"
  }
  lassign [lindex [lsort -index 0 $taps] 0] buffer output
  dict set signals $name $output
  utl::info FLW 987 "port signal $name: [$net getName] runs on [join [wire_layers $net] {, }], taken after $buffer on\
    [$output getName]"
}

# each flop's old D signal is taken where its wires lie on the ECO's layers:
# from the D pin back along the hold buffers in line with it, the first net
# routed within the ECO's layers. The new gate drives that net's load pin, so a net
# that the router had taken higher keeps its wires, and the hold buffers
# after the gate keep their delay.
set entries [dict create]
foreach role {write_pending hreadyout hresp} {
  set pin [[dict get $flops $role] findITerm D]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 980 "the D input of $role has no net"
  }
  while {![within_eco_layers [$pin getNet]]} {
    set net [$pin getNet]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1 || ![string match hold* [[$driver getInst] getName]]
        || ![string match {BUF*} [[[$driver getInst] getMaster] getName]] || [[$driver getMTerm] getName] ne "Y"
        || [[$driver getInst] findITerm A] eq "NULL" || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      utl::error FLW 977 "the D input of $role reaches no net within [join $::eco_layers {, }] through hold buffers;\
        [$net getName] runs on [join [wire_layers $net] {, }]"
    }
    set pin [[$driver getInst] findITerm A]
  }
  dict set entries $role $pin
  dict set signals ${role}_old [$pin getNet]
  utl::info FLW 978 "$role: old D signal [[$pin getNet] getName] at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# the change: e is a write to register index 5 to 9 taken while hresetn is
# high, and the three D inputs become old D and not e, old D and not e, old D
# or e
set gates {
  ro_low      OAI21x1 {A1 a2 A2 a3 B a4}
  a5_n        INVx2   {A a5}
  ro          NAND2x1 {A ro_low B a5_n}
  pair_1_n    NAND2x1 {A hresetn B hsel}
  pair_2_n    NAND2x1 {A hready B htrans1}
  pair_3_n    NAND2x1 {A hwrite B ro}
  pairs_n     OR2x2   {A pair_1_n B pair_2_n}
  e           NOR2x1  {A pairs_n B pair_3_n}
  e_n         INVx2   {A e}
  write_pending_new AND2x2 {A write_pending_old B e_n}
  hreadyout_new     AND2x2 {A hreadyout_old B e_n}
  hresp_new         OR2x2  {A hresp_old B e}
}

# spares nearest the flops, in gate order
set centre_x 0
set centre_y 0
foreach inst [dict values $flops] {
  lassign [$inst getLocation] x y
  set centre_x [expr {$centre_x + $x / 3.0}]
  set centre_y [expr {$centre_y + $y / 3.0}]
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+?)_\d+$} [$inst getName] -> type]} continue
  lassign [$inst getLocation] x y
  lappend free [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $type $inst]
}
set free [lsort -real -index 0 $free]

set used {}
set ties [dict create]
foreach {output type pins} $gates {
  set index [lsearch -index 1 $free $type]
  if {$index < 0} {
    utl::error FLW 964 "no free spare $type"
  }
  set inst [lindex $free $index 2]
  set free [lreplace $free $index $index]
  lappend used $inst
  set tie [[$inst findITerm [lindex $pins 0]] getNet]
  dict set ties [$tie getName] $tie
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0

  set net [$block findNet eco_$output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$output]
  }
  dict set signals $output $net
  [$inst findITerm Y] connect $net
  foreach {pin signal} $pins {
    if {![dict exists $signals $signal]} {
      set early [odb::dbNet_create $block eco_$signal]
      dict set signals $signal $early
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect [dict get $signals $signal]
  }
  utl::info FLW 965 [format "%-18s %-8s %s at (%.2f, %.2f)" $output $type [$inst getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}

# the flops, or the hold buffers in line with them, take their new D inputs
foreach role {write_pending hreadyout hresp} {
  set d [dict get $entries $role]
  $d disconnect
  $d connect [dict get $signals ${role}_new]
}

# every net on a used spare, and the tie nets that lost pins, is routed again
set touched $ties
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
  $inst setDoNotTouch 1
}
foreach net [dict values $ties] {
  $net setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {![within_eco_layers $net]} {
    utl::error FLW 979 "[$net getName] runs on [join [wire_layers $net] {, }], beyond the ECO's layers"
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names [lsort [dict keys $touched]]
utl::info FLW 966 "[llength $used] spares connected, [llength $names] nets to route: [join $names {, }]"

set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle [join $names \n]
close $handle
write_def $::env(RESULTS_DIR)/eco_netlist.def
