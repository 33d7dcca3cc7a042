# scan chains by clock leaf
# the chains were stitched by location before the tree existed, so most links
# joined flops on different leaf buffers and took a hold buffer each for their
# skew. a link between two flops on one leaf has no skew

set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flop or port whose output reaches a scan input, through buffers and
# inverter pairs that repair added
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [list port $bterm]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN" && !$inverted} {
      return [list flop $inst]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc leaf_of {inst} {
  set driver [driver_iterm [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} {
    return ""
  }
  return [[$driver getInst] getName]
}

# each flop's successor, from its scan input's source
set next_flop [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    utl::error FLW 955 "scan input of [$inst getName] has no flop or port behind it"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    dict set heads [$object getName] $inst
  } else {
    dict set next_flop [$object getName] $inst
  }
}

proc link_length {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set moved 0
set length_before 0
set length_after 0
set links 0
set same_before 0
set same_after 0
dict for {port head} $heads {
  set order [list $head]
  while {[dict exists $next_flop [[lindex $order end] getName]]} {
    lappend order [dict get $next_flop [[lindex $order end] getName]]
  }
  set count [llength $order]
  if {$count < 3} continue

  # nearest neighbours, leaf by leaf, the ends kept in place
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [leaf_of $inst] [list $inst {*}[$inst getLocation]]
  }
  set new_order [list $first]
  lassign [$first getLocation] x y
  set leaf [leaf_of $first]
  set remaining [expr {$count - 2}]
  while {$remaining > 0} {
    if {![dict exists $groups $leaf] || [llength [dict get $groups $leaf]] == 0} {
      set leaf ""
      set best_distance 0
      dict for {candidate members} $groups {
        foreach member $members {
          set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
          if {$leaf eq "" || $distance < $best_distance} {
            set leaf $candidate
            set best_distance $distance
          }
        }
      }
    }
    set members [dict get $groups $leaf]
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $members]} {incr i} {
      set member [lindex $members $i]
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $members $best] inst x y
    lappend new_order $inst
    set members [lreplace $members $best $best]
    if {[llength $members] == 0} {
      dict unset groups $leaf
    } else {
      dict set groups $leaf $members
    }
    incr remaining -1
  }
  lappend new_order $last

  for {set i 1} {$i < $count} {incr i} {
    incr links
    incr length_before [link_length [lindex $order [expr {$i - 1}]] [lindex $order $i]]
    incr length_after [link_length [lindex $new_order [expr {$i - 1}]] [lindex $new_order $i]]
    if {[leaf_of [lindex $order [expr {$i - 1}]]] eq [leaf_of [lindex $order $i]]} {
      incr same_before
    }
    if {[leaf_of [lindex $new_order [expr {$i - 1}]]] eq [leaf_of [lindex $new_order $i]]} {
      incr same_after
    }
  }

  # each scan input straight onto its new predecessor's output
  for {set i 1} {$i < $count} {incr i} {
    set inst [lindex $new_order $i]
    set source [[lindex $new_order [expr {$i - 1}]] findITerm QN]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] eq [$source getNet]} continue
    set old [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [$source getNet]
    incr moved

    # a link buffer left without loads goes
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [driver_iterm $old]
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
}
utl::info FLW 956 [format "scan links on one leaf: %d of %d before, %d after; %d scan inputs moved; links %.0f um long before, %.0f um after" \
  $same_before $links $same_after $moved [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
