set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain must not end on the first stage of a synchronizer, the flop whose D
# comes straight from a flop of another domain
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
      set clock [[$other getInst] findITerm CLK]
      if {$clock ne "NULL" && [clock_source $clock] ne $domain} {
        return 1
      }
    }
  }
  return 0
}

# scan flops by domain, since SCAN_CHAINS gives each clock its own chains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  dict lappend flops [clock_source [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $flops] {
  if {![dict exists $::env(SCAN_CHAINS) $domain]} {
    utl::error FLW 910 "[llength [dict get $flops $domain]] scan flops on clock '$domain', which has no chains"
  }
}

# a net left without loads goes, with the tie cell or buffer that drove it
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        return
      }
    }
    foreach iterm [$net getITerms] {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# port buffering ran before the chains existed, so each chain end gets a port
# buffer of the same kind as the other outputs have
set port_buffer ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set port_buffer $master
    }
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 914 "no buffered output port to take the port buffer from"
}

# chains by location
# each domain's flops are cut into as many vertical strips as it has chains,
# and each chain runs up the west half of its strip and back down the east
# half, so it begins and ends near the pin edge
set band [expr {round(4.32 * $dbu)}]
dict for {domain bits} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $domain]} {
    utl::warn FLW 911 "no scan flops on clock $domain"
    continue
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] {list $inst {*}[location $inst]}]]
  set chain_count [llength $bits]
  set total [llength $members]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $members [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
      set rows {}
      foreach member $part {
        dict lappend rows [expr {[lindex $member 2] / $band}] $member
      }
      set row_keys [lsort -integer [dict keys $rows]]
      if {$side eq "down"} {
        set row_keys [lreverse $row_keys]
      }
      set eastward [expr {$side eq "up"}]
      foreach key $row_keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
          set row [lreverse $row]
        }
        lappend order {*}[lmap member $row {lindex $member 0}]
        set eastward [expr {!$eastward}]
      }
    }

    set end [expr {[llength $order] - 1}]
    set last $end
    while {$last > 0 && [first_stage [lindex $order $last] $domain]} {
      incr last -1
    }
    if {$last != $end} {
      set order [lreplace [lreplace $order $end $end [lindex $order $last]] $last $last [lindex $order $end]]
    }

    set bit [lindex $bits $chain]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 912 "no port scan_in\[$bit\] or scan_out\[$bit\]"
    }

    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }

    # the RTL's tie on each scan output is dropped
    set old [$scan_out getNet]
    $scan_out disconnect
    drop_dangling $old
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $previous
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $port_net
      }
    }
    $scan_out connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 913 "chain $bit on $domain: [llength $order] flops"
  }
}

# the new port buffers join the supply nets
global_connect

