# hold buffers of a routed level by class, with the clock leaves of the flops
# at both ends of each chain

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set report $::env(HOLD_REPORT)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

# buffers and inverters pass a chain on, since scan links run from QN through an inverter
proc is_buffer {inst} {
  regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the driver of a buffer chain's start: an instance pin or a port
proc chain_source {inst} {
  while {1} {
    set net [[input_iterm $inst] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![is_buffer $driver]} {
      return [list inst $driver]
    }
    set inst $driver
  }
}

# every pin and port that a buffer chain ends at
proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[output_iterm $inst] getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending $load
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

# the instance that drives a flop's clock pin
proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [[$driver getInst] getName]
        }
      }
      return "port"
    }
  }
  return ""
}

set classes {scan sram partition port functional}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set chains($class) {}
  set same_leaf($class) 0
}
set total 0

foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]] || ![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  lassign [chain_source $inst] source_kind source
  set sinks [chain_sinks $inst]

  set class functional
  set capture ""
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "port"} {
      set class port
      continue
    }
    set load [$object getInst]
    set load_master [$load getMaster]
    if {[$load_master isBlock] && [string match *ram* [$load_master getName]]} {
      set class sram
    } elseif {[$load_master isBlock]} {
      set class partition
    } elseif {[[$object getMTerm] getName] eq "SI" && $class eq "functional"} {
      set class scan
      set capture $load
    } elseif {$capture eq ""} {
      set capture $load
    }
  }
  if {$source_kind eq "port" && $class ni {sram partition}} {
    set class port
  }
  if {$source_kind eq "inst" && [[$source getMaster] isBlock] && $class ni {sram partition}} {
    set class [expr {[string match *ram* [[$source getMaster] getName]] ? "sram" : "partition"}]
  }

  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  set launch_leaf [expr {$source_kind eq "inst" ? [clock_leaf $source] : ""}]
  set capture_leaf [expr {$capture ne "" ? [clock_leaf $capture] : ""}]
  set endpoint [expr {$capture ne "" ? [$capture getName] : [[lindex [lindex $sinks 0] 1] getName]}]
  if {![info exists seen($endpoint)]} {
    set seen($endpoint) [list $class $launch_leaf $capture_leaf]
  }
}

foreach endpoint [array names seen] {
  lassign $seen($endpoint) class launch_leaf capture_leaf
  lappend chains($class) $endpoint
  if {$launch_leaf ne "" && $launch_leaf eq $capture_leaf} {
    incr same_leaf($class)
  }
}

set channel [open $report w]
puts $channel [format "%-11s %8s %10s %10s %15s" class buffers area_um2 endpoints same_leaf_ends]
foreach class $classes {
  puts $channel [format "%-11s %8d %10.1f %10d %15d" $class $count($class) $area($class) \
    [llength $chains($class)] $same_leaf($class)]
}
puts $channel [format "%-11s %8d" total $total]
close $channel

set stage_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set stage_area [expr {$stage_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "hold-buffers: $total buffers, standard cells $stage_area um2"
exec cat $report >@ stdout
