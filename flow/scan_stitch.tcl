# SCAN CHAINS
# Chains 0 to 7 hold the core_clk flops and chain 8 the ring_clk flops, so that shift needs
# no lockup latch. Each chain is stitched by location, up one half of its strip of the core
# and down the other, so that it starts and ends near the test pins in the south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

proc q_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# First stage of a synchronizer: named so in its wrapper, or fed by a flop of another clock
proc first_stage {inst domain_of} {
  if {[regexp {[./]first[^./]*$} [$inst getName]]} {
    return 1
  }
  set data [[$inst findITerm D] getNet]
  if {$data == "NULL"} {
    return 0
  }
  set driver [driver_of $data]
  if {$driver == "NULL"} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $domain_of [$source getName]]
    && [dict get $domain_of [$source getName]] != [dict get $domain_of [$inst getName]]}]
}

# FLOPS BY CLOCK
set domain_of [dict create]
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in == "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net == "NULL" ? "" : [clock_root $clock_net]}]
  if {![info exists flops($root)]} {
    utl::error FLW 950 "Scan flop [$inst getName] is clocked by '$root', not core_clk or ring_clk."
  }
  lappend flops($root) $inst
  dict set domain_of [$inst getName] $root
}

# ORDER BY LOCATION
proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}

proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[x_of $a] - [x_of $b]}]
}

proc by_y {a b} {
  return [expr {[y_of $a] - [y_of $b]}]
}

proc u_order {insts} {
  set sorted [lsort -command by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $sorted $half end]]]
  return [concat $up $down]
}

proc split_by_x {insts count} {
  set sorted [lsort -command by_x $insts]
  set parts {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

set chains {}
foreach part [split_by_x $flops(core_clk) $::env(SCAN_CHAINS_CORE)] {
  lappend chains [u_order $part]
}
foreach part [split_by_x $flops(ring_clk) $::env(SCAN_CHAINS_RING)] {
  lappend chains [u_order $part]
}

# A chain must not end on a synchronizer's first stage, whose output is metastable
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set last $end
  while {$last > 0 && [first_stage [lindex $chain $last] $domain_of]} {
    incr last -1
  }
  if {$last != $end} {
    set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] \
      [list [lindex $chain $last]]]
  }
  if {[first_stage [lindex $chain end] $domain_of]} {
    utl::error FLW 951 "Every flop of a chain is a synchronizer's first stage."
  }
  lappend ordered $chain
}

# STITCH
proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    utl::error FLW 952 "The netlist has no port $name."
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

set index 0
foreach chain $ordered {
  set input_net [scan_port_net $block "scan_in\[$index\]"]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} {
          set input_net [$pin getNet]
        }
      }
    }
  }
  set previous $input_net
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [q_net $inst]
  }

  # The port is tied low in the netlist, maybe behind buffers: the buffer nearest the tie,
  # or else the port, takes the chain's last output instead.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set load "NULL"
  while {$tied != "NULL"} {
    set driver [driver_of $tied]
    if {$driver == "NULL" || ![regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
  }
  if {$load != "NULL"} {
    $load disconnect
    $load connect $previous
  } else {
    if {$tied != "NULL"} {
      $port disconnect
    }
    $port connect $previous
  }
  if {$tied != "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    set tie [driver_of $tied]
    if {$tie != "NULL"} {
      $tie disconnect
      set tie_inst [$tie getInst]
      set used 0
      foreach pin [$tie_inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie_inst
      }
    }
    odb::dbNet_destroy $tied
  }

  set clock [dict get $domain_of [[lindex $chain 0] getName]]
  utl::info FLW 953 [format "chain %d on %s: %d flops" $index $clock [llength $chain]]
  incr index
}
