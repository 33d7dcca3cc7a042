read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

proc fault {message} {
  upvar faults faults
  incr faults
  puts "placement check: $message"
}

# macros: placed, inside the die, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "$name is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "[$first getName] overlaps [$second getName]"
    }
  }
}

# supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  fault "[expr {$unconnected - 10}] more supply pins are on no supply net"
}

puts "placement check: [llength $macros] macros, $faults faults"
if {$faults > 0} {
  exit 1
}
