# Steps shared by the respin's layout stages. A stage reads the routed database, rewires spare
# cells and existing nets by instance and pin, and reroutes only the nets whose pins changed.
set ::eco_block [ord::get_db_block]
set ::eco_touched [dict create]
set ::eco_spares {}

# Names come back from the database with escaped brackets, and are looked up without them
proc eco_inst {name} {
  set inst [$::eco_block findInst [string map {\\[ [ \\] ]} $name]]
  if {$inst == "NULL"} {
    utl::error FLW 950 "Instance $name is not in the base layout."
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 951 "Instance $inst_name has no pin $pin."
  }
  return $iterm
}

proc eco_pin_net {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 952 "Pin $inst_name/$pin is not connected."
  }
  return $net
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] != "NULL"} {
    utl::error FLW 953 "Net $name is already in the layout."
  }
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# Reconnect one pin. The spare's tie net and the pin's new net are both rerouted.
proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# A register by its RTL name, whatever suffix synthesis gave its instance
proc eco_register {name} {
  set found {}
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  foreach inst [$::eco_block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found [string map {\\[ [ \\] ]} [$inst getName]]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 959 "Register $name matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# Centre of an instance in database units
proc eco_centre {inst_name} {
  set box [[eco_inst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the cells on a net, scan inputs left out
proc eco_net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] != "SCD"} {
      lappend points [eco_centre [[$iterm getInst] getName]]
    }
  }
  return $points
}

# The free spare of a kind (nand2, nor2, inv, mux2, xor2, or flop on core_clk or ring_clk)
# nearest the middle of the given points. Ties go to the lower group number, so that the
# choice repeats exactly.
proc eco_pick_quiet {kind points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  if {![info exists ::eco_spare_cells]} {
    set ::eco_spare_cells {}
    foreach inst [$::eco_block getInsts] {
      if {[string match spare_g* [$inst getName]]} {
        lappend ::eco_spare_cells $inst
      }
    }
  }
  set best {}
  foreach inst $::eco_spare_cells {
    set name [$inst getName]
    if {![regexp {^spare_g\d+_(nand2|nor2|inv|mux2|xor2|flop\d)$} $name -> type]} {
      continue
    }
    # A spare flop behind a clock gate would load only while the gate is open
    if {[string match flop* $type]} {
      lassign [eco_clock_source [[$inst findITerm CLK] getNet]] clock gate
      if {$gate != {}} {
        set type flop_gated
      } elseif {$clock == "ring_clk"} {
        set type flop_ring
      } elseif {$clock == "core_clk"} {
        set type flop_core
      }
    }
    if {$type != $kind || [lsearch -exact $::eco_spares $inst] >= 0 || ![eco_tied $inst]} {
      continue
    }
    lassign [eco_centre $name] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best == {} || $distance < $best_distance || ($distance == $best_distance && $name < $best)} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# The one of the points nearest a point
proc eco_nearest {points point} {
  set best {}
  foreach candidate $points {
    set distance [expr {abs([lindex $candidate 0] - [lindex $point 0]) + abs([lindex $candidate 1] - [lindex $point 1])}]
    if {$best == {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Distance from a cell to the middle of the given points, in database units
proc eco_distance {inst_name points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  lassign [eco_centre $inst_name] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# A spare flop of the given clock and the MUX2 of its own group, nearest the points, so that the
# load-enable mux stands beside its flop. Returns {flop mux}.
proc eco_pick_register {kind points} {
  set mux [eco_pick mux2 $points]
  regexp {^(spare_g\d+)_} $mux -> group
  foreach role {flop0 flop1} {
    set flop ${group}_$role
    set inst [$::eco_block findInst $flop]
    if {$inst != "NULL" && [lsearch -exact $::eco_spares $inst] < 0 && [eco_tied $inst]} {
      set picked [eco_pick_quiet $kind [list [eco_centre $flop]]]
      if {$picked == $flop} {
        return [list [eco_spare $flop] $mux]
      }
    }
  }
  return [list [eco_pick $kind [list [eco_centre $mux]]] $mux]
}

# A free flop of the kind nearest the points whose own group's MUX2 is free too, so that its
# load mux stands beside it, as {flop mux}; without one, eco_pick_register's choice
proc eco_pick_flop_pair {kind points} {
  set chosen {}
  set taken {}
  while {1} {
    set flop [eco_pick_quiet $kind $points]
    if {$flop == {}} {
      break
    }
    regexp {^(spare_g\d+)_} $flop -> group
    set mux [$::eco_block findInst ${group}_mux2]
    if {$mux != "NULL" && [lsearch -exact $::eco_spares $mux] < 0 && [eco_tied $mux]} {
      set chosen [list $flop ${group}_mux2]
      break
    }
    # Set the flop aside for this search only
    set inst [$::eco_block findInst $flop]
    lappend taken $inst
    lappend ::eco_spares $inst
  }
  foreach inst $taken {
    set ::eco_spares [lsearch -all -inline -not -exact $::eco_spares $inst]
  }
  if {$chosen == {}} {
    return [eco_pick_register $kind $points]
  }
  return [list [eco_spare [lindex $chosen 0]] [eco_spare [lindex $chosen 1]]]
}

proc eco_pick {kind points} {
  set best [eco_pick_quiet $kind $points]
  if {$best == {}} {
    utl::error FLW 949 "No free spare of kind $kind is left."
  }
  return [eco_spare $best]
}

# A spare is free while every input but the scan and clock pins is on its group's ties
proc eco_tied {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [regexp {^(CLK|SCD|SCE)$} $mterm]} {
      continue
    }
    if {![regexp {^spare_g\d+_(low|high)$} [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# The spares that a stage takes, with the distance from each to the nearest pin of the
# existing nets that it joins, for the spare-cell map
proc eco_report_spares {path change} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "instance,cell,change,output,x_um,y_um,joins_um"
  foreach inst $::eco_spares {
    lassign [eco_centre [$inst getName]] x y
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set output [string map {\\[ [ \\] ]} [[$iterm getNet] getName]]
      }
    }
    set nearest {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [regexp {^(eco_|spare_g)} [$net getName]]
          || [regexp {^(CLK|SCD|SCE)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach point [eco_net_points $net] {
        if {[lindex $point 0] == $x && [lindex $point 1] == $y} {
          continue
        }
        set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu)}]
        if {$nearest == {} || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    puts $file [format "%s,%s,%s,%s,%.2f,%.2f,%s" [$inst getName] [[$inst getMaster] getName] $change $output \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nearest == {} ? "" : [format %.0f $nearest]}]]
  }
  close $file
}

# Spares are used only where they are still tied, so that no stage takes a cell twice
proc eco_spare {inst_name} {
  if {![string match spare_g* $inst_name]} {
    utl::error FLW 954 "$inst_name is not a spare cell."
  }
  set inst [eco_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_g*_low [[$iterm getNet] getName]] \
        && ![string match spare_g*_high [[$iterm getNet] getName]]} {
      set mterm [[$iterm getMTerm] getName]
      if {![regexp {^(CLK|SCD|SCE)$} $mterm]} {
        utl::error FLW 955 "Spare $inst_name is already in use (pin $mterm)."
      }
    }
  }
  # Spares are held against repair; the hold is lifted only for the pins being rewired.
  if {[lsearch -exact $::eco_spares $inst] >= 0} {
    utl::error FLW 948 "Spare $inst_name is taken twice."
  }
  $inst setDoNotTouch 0
  lappend ::eco_spares $inst
  return $inst_name
}

proc eco_hold_spares {} {
  foreach inst $::eco_spares {
    $inst setDoNotTouch 1
  }
}

# Output net of a spare: a new net of the given name
proc eco_output {inst_name pin name} {
  set net [eco_new_net $name]
  eco_connect $inst_name $pin $net
  return $net
}

# The cell that drives a net, as {instance pin}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 956 "Net [$net getName] has no driver."
}

# The clock port that a clock net comes from and the clock gate nearest the net on the way,
# found back through the tree's buffers, inverters and gate copies. Returns {port gate}, with
# gate empty for an ungated net.
proc eco_clock_source {net} {
  set start [$net getName]
  if {[info exists ::eco_clock_sources($start)]} {
    return $::eco_clock_sources($start)
  }
  set gate {}
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == {}} {
      utl::error FLW 941 "Clock net $start comes from no port."
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GATE] != "NULL"} {
      if {$gate == {}} {
        set gate [$inst getName]
      }
      set input CLK
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)\w*_\d+$} [$master getName]]} {
      set input A
    } else {
      utl::error FLW 941 "Clock net $start comes through [$inst getName], neither a buffer nor a clock gate."
    }
    set net [[$inst findITerm $input] getNet]
    if {$net == "NULL"} {
      utl::error FLW 941 "Clock net $start comes from [$inst getName]/$input, which is not connected."
    }
  }
  set ::eco_clock_sources($start) [list [[lindex [$net getBTerms] 0] getName] $gate]
  return $::eco_clock_sources($start)
}

# The load enable of a register in its true sense: its DE pin's net, or for a plain flop behind
# a clock gate the net on the GATE pin of the gate copy in front of it. A register with both has
# no single net for it and stops the stage.
proc eco_load_enable {inst_name} {
  set gate [lindex [eco_clock_source [eco_pin_net $inst_name CLK]] 1]
  set enable [[eco_inst $inst_name] findITerm DE]
  if {$enable != "NULL" && $gate != {}} {
    utl::error FLW 940 "Register $inst_name has its own load enable behind clock gate $gate."
  }
  if {$enable != "NULL"} {
    return [list [eco_pin_net $inst_name DE] 0]
  }
  if {$gate == {}} {
    utl::error FLW 940 "Register $inst_name has no load enable at a DE pin or a clock gate."
  }
  return [list [eco_pin_net $gate GATE] 0]
}

# A load that belongs to a scan path: a scan input, or a buffer or delay cell that repair put in
# front of scan inputs for hold
proc eco_scan_load {iterm} {
  if {[[$iterm getMTerm] getName] == "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![eco_scan_load $load]} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

# The output net of a buffer or delay cell that feeds the scan path and other loads as well, or
# NULL. Repair can put one hold buffer in front of a scan input and a logic input together.
proc eco_shared_scan_repeater {iterm} {
  set inst [$iterm getInst]
  if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      set net [$output getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ([eco_scan_load $load]
                                      || [eco_shared_scan_repeater $load] != "NULL")} {
          return $net
        }
      }
      return NULL
    }
  }
  return NULL
}

# Moves the loads of one net to another, leaving the scan path and the named pins. A buffer that
# feeds the scan path and other loads stays where it is, and its other loads move instead, since
# behind a mux it would cut its scan chain (a hold buffer on PENALTY bit 0 of the base of release
# 1.9 fed a logic input and the next flop's scan input).
proc eco_move_loads {from to {keep {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[eco_scan_load $iterm] || [lsearch -exact $keep $pin] >= 0} {
      continue
    }
    set shared [eco_shared_scan_repeater $iterm]
    if {$shared != "NULL"} {
      incr moved [eco_move_loads $shared $to $keep]
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  eco_touch $from
  eco_touch $to
  return $moved
}

# Points gathered into clusters no wider than the reach in um: the two nearest clusters are
# joined while the joined one stays within reach, so that one spare serves each cluster
proc eco_clusters {points reach} {
  set reach [expr {$reach * [$::eco_block getDbUnitsPerMicron]}]
  set clusters [lmap point $points {list $point}]
  while {1} {
    set best {}
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
        set joined [concat [lindex $clusters $i] [lindex $clusters $j]]
        set width 0
        foreach a $joined {
          foreach b $joined {
            set width [expr {max($width, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
          }
        }
        if {$width <= $reach && ($best == {} || $width < [lindex $best 0])} {
          set best [list $width $i $j]
        }
      }
    }
    if {$best == {}} {
      return $clusters
    }
    lassign $best width i j
    set joined [concat [lindex $clusters $i] [lindex $clusters $j]]
    set clusters [lreplace [lreplace $clusters $j $j] $i $i $joined]
  }
}

# A hook net found by its function, with the sense in which it computes it
proc eco_hook {name} {
  set net_name $::hook($name)
  if {[string index $net_name 0] == "\\"} {
    set net_name [string map {[ \\[ ] \\]} [string range $net_name 1 end]]
  }
  set net [$::eco_block findNet $net_name]
  if {$net == "NULL"} {
    utl::error FLW 947 "Hook $name, net $::hook($name), is not in the layout."
  }
  return [list $net $::hook($name,inverted)]
}

# Drive strength of a net's driver, from its cell's name
proc eco_drive {net} {
  set master [[[$::eco_block findInst [lindex [eco_driver $net] 0]] getMaster] getName]
  set drive 0
  regexp {_(\d+)$} $master -> drive
  return $drive
}

# Whether a net's driver is a buffer or an inverter
proc eco_repeater_driven {net} {
  set master [[[$::eco_block findInst [lindex [eco_driver $net] 0]] getMaster] getName]
  return [regexp {__(clk)?(buf|inv)_\d+$} $master]
}

# The net of the given net's sense whose driver is the strongest, along the chain of single-load
# buffers and inverters that starts from it
proc eco_strongest_sense {net} {
  set best $net
  set best_drive 0
  set inverted 0
  while {1} {
    if {!$inverted} {
      set drive [eco_drive $net]
      if {$drive > $best_drive} {
        set best $net
        set best_drive $drive
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clock kind]} {
      break
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output == {}} {
      break
    }
    set net $output
    if {$kind == "inv"} {
      set inverted [expr {!$inverted}]
    }
  }
  return $best
}

# A spare inverter beside the driver when a net has the other sense, so that the result always
# computes the hook
proc eco_true {hook name} {
  lassign $hook net inverted
  if {!$inverted} {
    return $net
  }
  return [eco_inverter [list [eco_centre [lindex [eco_driver $net] 0]]] $net $name]
}

# Gates a select in its own sense and moves every load of the select behind the gate. With mode
# or the select becomes f | term, with mode andnot f & !term. For one or two loads the gate is an
# INV and a NOR2, half way between the select's driver and its loads, which adds least delay:
# the term enters in its true sense as !(select | term) into the INV where the select is true
# to f | term, else as a NOR2 of the inverted select and the term, whose NOR2 then drives the
# loads. For more loads, whose wire a NOR2 would drive with a slow edge, a spare MUX2 among them
# passes the select while the term is 0 and otherwise gives its group's high or low tie,
# whichever the loads then need. Loads more than 150 um apart take a MUX2 for each cluster: on
# the base of release 1.6 one MUX2 drove nine loads of edit_21 and a tenth 180 um off with an
# edge of 1.13 ns at ss. Returns the gates and their term pins, {gate pin} each, which the caller
# joins.
proc eco_gate_select {hook mode name} {
  lassign $hook select inverted
  set gated [eco_new_net $name]
  set moved [eco_move_loads $select $gated]
  set points [lmap iterm [$gated getITerms] {eco_centre [[$iterm getInst] getName]}]
  if {$moved > 2} {
    set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [eco_clusters $points 150]]
    set nets [list $gated]
    foreach cluster [lrange $clusters 1 end] {
      set net [eco_new_net ${name}_[llength $nets]]
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $cluster [eco_centre [[$iterm getInst] getName]]] >= 0} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      lappend nets $net
    }
    set terms {}
    foreach cluster $clusters net $nets {
      set count [llength [$net getITerms]]
      set mux [eco_pick mux2 $cluster]
      regexp {^(spare_g\d+)_} $mux -> group
      eco_connect $mux A0 $select
      if {($mode == "or") == !$inverted} {
        eco_connect $mux A1 [$::eco_block findNet ${group}_high]
      }
      eco_connect $mux X $net
      utl::info FLW 946 "[$select getName]: $count loads moved behind $mux"
      lappend terms [list $mux S]
    }
    return $terms
  }
  # Between the select's driver and its few loads, so that neither 1x driver has the whole wire
  lassign [eco_centre [lindex [eco_driver $select] 0]] dx dy
  set lx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set ly [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set middle [list [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]]
  set inv [eco_pick inv $middle]
  set nor [eco_pick nor2 [list [eco_centre $inv]]]
  if {($mode == "or") == !$inverted} {
    eco_connect $nor A $select
    eco_connect $inv A [eco_output $nor Y ${name}_n]
    eco_connect $inv Y $gated
  } else {
    eco_connect $inv A $select
    eco_connect $nor A [eco_output $inv Y ${name}_n]
    eco_connect $nor Y $gated
  }
  utl::info FLW 946 "[$select getName]: $moved loads moved behind $nor and $inv"
  return [list [list $nor B]]
}


# One search over the chain's states, a node and the parity of the inverters so far. The bottleneck
# pass relaxes on the longest hop, and the length pass on the length, with no hop over the bound.
# Returns the cost at the target, or nothing, and leaves the way back in the caller's array.
proc eco_chain_search {pass bound hops count invert previous_name} {
  upvar $previous_name previous
  array set hop $hops
  array unset previous
  set last [expr {$count - 1}]
  set cost(0,0) 0
  set open [list [list 0 0 0]]
  set done {}
  while {$open != {}} {
    set open [lsort -real -index 0 $open]
    lassign [lindex $open 0] value node parity
    set open [lrange $open 1 end]
    if {[dict exists $done $node,$parity]} {
      continue
    }
    dict set done $node,$parity 1
    if {$node == $last} {
      continue
    }
    for {set next 1} {$next < $count} {incr next} {
      if {$next == $node} {
        continue
      }
      set step $hop($node,$next)
      if {$step > $bound} {
        continue
      }
      if {$next == $last} {
        if {$parity != $invert || $node == 0} {
          continue
        }
        set flip $parity
      } else {
        set flip [expr {1 - $parity}]
        # A spare stands once in a chain
        set state [list $node $parity]
        set seen 0
        while {[lindex $state 0] != 0} {
          if {[lindex $state 0] == $next} {
            set seen 1
            break
          }
          set state $previous([lindex $state 0],[lindex $state 1])
        }
        if {$seen} {
          continue
        }
      }
      set candidate [expr {$pass == "bottleneck" ? max($value, $step) : $value + $step}]
      if {![info exists cost($next,$flip)] || $candidate < $cost($next,$flip)} {
        set cost($next,$flip) $candidate
        set previous($next,$flip) [list $node $parity]
        lappend open [list $candidate $next $flip]
      }
    }
  }
  if {![info exists cost($last,$invert)]} {
    return {}
  }
  return $cost($last,$invert)
}

# A net needed farther than the reach in um from its nearest pin goes through a chain of
# inverters from free INV and NAND2 spares, from that pin to the point, even in number (odd with
# invert set), whose longest hop is as short as the free spares allow and whose length is then
# the least. Picking the spare nearest each waypoint on the straight line left hops of about
# 300 um where the spares by the line were taken, and a 1x spare drove them with edges over 1 ns
# at ss. Where no chain cuts the longest hop, buffer 1 takes a spare MUX2 beside the net's pin
# as a buffer, to drive the hop for a weak driver, and buffer 2 one nearest the point, so that the
# driver carries one wire and the MUX2 the branches to loads spread round the point. Returns the
# net at the point, which takes the given name.
proc eco_inverter_chain {net point reach name {invert 0} {buffer 0}} {
  if {![info exists ::eco_spare_cells]} {
    eco_pick_quiet inv [list $point]
  }
  set dbu [$::eco_block getDbUnitsPerMicron]
  lassign $point x1 y1

  # The chain starts from the net's pin nearest the point, not from its driver, since the router
  # branches a new load off the net's wire there. A clock gate's enable, for one, reaches copies
  # of the gate that stand hundreds of um from its driver.
  lassign [eco_nearest [eco_net_points $net] $point] x0 y0
  set nearest [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {!$invert && $nearest <= $reach * $dbu} {
    return $net
  }
  set margin [expr {200 * $dbu}]
  set nodes [list [list source $x0 $y0]]
  foreach kind {inv nand2} {
    foreach inst $::eco_spare_cells {
      set cell [$inst getName]
      if {![string match *_$kind $cell] || [lsearch -exact $::eco_spares $inst] >= 0 || ![eco_tied $inst]} {
        continue
      }
      lassign [eco_centre $cell] x y
      if {$x < min($x0, $x1) - $margin || $x > max($x0, $x1) + $margin
          || $y < min($y0, $y1) - $margin || $y > max($y0, $y1) + $margin} {
        continue
      }
      lappend nodes [list $cell $x $y]
    }
  }
  lappend nodes [list target $x1 $y1]
  set count [llength $nodes]
  set last [expr {$count - 1}]
  set hops {}
  set steps {}
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      set step [expr {abs([lindex $nodes $i 1] - [lindex $nodes $j 1]) + abs([lindex $nodes $i 2] - [lindex $nodes $j 2])}]
      lappend hops $i,$j $step
      lappend steps $step
    }
  }

  # The least bottleneck first, then the shortest chain within it. A hop of up to 120 um counts as
  # no longer than any shorter one, since a 1x spare drives it with an edge near 0.5 ns at ss. The
  # chain may be at most half as long again as the straight way and 50 um more, else the bound is
  # raised until one is. On the base of release 1.6 the shortest chain within the least
  # bottleneck took PENALTY bit 0 through eight inverters and 635 um to a mux 150 um off, and used
  # up the spares beside the decoder's search that the lockout needed.
  set bottleneck [eco_chain_search bottleneck Inf $hops $count $invert previous]
  if {$bottleneck == {}} {
    # With no free spare near the way, a net that needs no inversion goes direct
    if {!$invert} {
      if {$buffer && $nearest > $reach * $dbu} {
        return [eco_mux_buffer $net [list $x0 $y0] $name]
      }
      utl::info FLW 943 [format "%s: direct over %.0f um, no free spare on the way" $name [expr {$nearest / double($dbu)}]]
      return $net
    }
    utl::error FLW 944 "No chain of free inverting spares reaches the point for $name."
  }
  set bound [expr {max($bottleneck, 120 * $dbu)}]
  set limit [expr {3 * $nearest / 2 + 50 * $dbu}]
  set length [eco_chain_search length $bound $hops $count $invert previous]
  if {$length > $limit} {
    set bounds {}
    foreach step $steps {
      if {$step > $bound} {
        lappend bounds $step
      }
    }
    set bounds [lsort -real -unique $bounds]
    set low 0
    set high [llength $bounds]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      set length [eco_chain_search length [lindex $bounds $middle] $hops $count $invert previous]
      if {$length != {} && $length <= $limit} {
        set high $middle
      } else {
        set low [expr {$middle + 1}]
      }
    }
    if {$low < [llength $bounds]} {
      set bound [lindex $bounds $low]
    } else {
      set bound Inf
    }
    set length [eco_chain_search length $bound $hops $count $invert previous]
  }
  set path {}
  set longest 0
  set state [list $last $invert]
  while {[lindex $state 0] != 0} {
    set before $previous([lindex $state 0],[lindex $state 1])
    set longest [expr {max($longest, [dict get $hops [lindex $before 0],[lindex $state 0]])}]
    set state $before
    if {[lindex $state 0] != 0} {
      set path [linsert $path 0 [lindex $nodes [lindex $state 0] 0]]
    }
  }

  # A chain that does not cut the longest hop by a quarter only adds wire and delay: where the
  # spares beside the way were taken, an even chain of two went 200 um south and back for a point
  # 197 um off on the gated base.
  if {!$invert && 4 * $longest > 3 * $nearest} {
    if {$buffer == 2 && $nearest > $reach * $dbu} {
      return [eco_mux_buffer $net $point $name]
    }
    if {$buffer && $nearest > $reach * $dbu} {
      return [eco_mux_buffer $net [list $x0 $y0] $name]
    }
    utl::info FLW 943 [format "%s: direct over %.0f um, no chain cuts it by a quarter" $name [expr {$nearest / double($dbu)}]]
    return $net
  }

  if {[llength [lsort -unique $path]] != [llength $path]} {
    utl::error FLW 942 "The chain for $name takes a spare twice: $path"
  }
  utl::info FLW 943 [format "%s: %d inverters, longest hop %.0f um, %.0f um in all against %.0f um straight" $name \
    [llength $path] [expr {$longest / double($dbu)}] [expr {$length / double($dbu)}] [expr {$nearest / double($dbu)}]]
  set hop_index 0
  foreach cell $path {
    incr hop_index
    eco_spare $cell
    regexp {^(spare_g\d+)_(inv|nand2)$} $cell -> group kind
    eco_connect $cell A $net
    if {$kind == "nand2"} {
      eco_connect $cell B [$::eco_block findNet ${group}_high]
    }
    set net [eco_output $cell Y ${name}_$hop_index]
  }
  return $net
}

# A free MUX2 beside the net's pin, its select on the group's low tie, as a buffer for a long hop
# that no chain of inverters cuts. The MUX2's output has the sharpest edge of the spare cells.
proc eco_mux_buffer {net point name} {
  set mux [eco_pick mux2 [list $point]]
  regexp {^(spare_g\d+)_} $mux -> group
  eco_connect $mux A0 $net
  eco_connect $mux S [$::eco_block findNet ${group}_low]
  utl::info FLW 941 "$name: buffered by $mux"
  return [eco_output $mux X ${name}_buffer]
}

# The free MUX2 nearest the middle of a net's pins, its select on its group's low tie, takes over
# every load of the net but the scan path, so that the net's driver carries one wire. Returns the
# MUX2's output net.
proc eco_take_loads {net name} {
  set mux [eco_pick mux2 [eco_net_points $net]]
  set buffered [eco_new_net $name]
  set moved [eco_move_loads $net $buffered]
  regexp {^(spare_g\d+)_} $mux -> group
  eco_connect $mux A0 $net
  eco_connect $mux S [$::eco_block findNet ${group}_low]
  eco_connect $mux X $buffered
  utl::info FLW 941 "[$net getName]: $moved loads moved behind $mux"
  return $buffered
}

# An inverter from whichever free spare is nearest, an INV or a NAND2 whose input B moves to its
# group's high tie. A NOR2 or XOR2 so used drove long wires with edges over 1 ns at ss. Returns
# the output net, which takes the given name.
proc eco_inverter {points input name} {
  set best {}
  foreach {kind penalty} {inv 0 nand2 0} {
    set cell [eco_pick_quiet $kind $points]
    if {$cell == {}} {
      continue
    }
    set distance [expr {[eco_distance $cell $points] + $penalty * [$::eco_block getDbUnitsPerMicron]}]
    if {$best == {} || $distance < [lindex $best 2]} {
      set best [list $kind $cell $distance]
    }
  }
  if {$best == {}} {
    utl::error FLW 945 "No free inverting spare is left."
  }
  lassign $best kind cell
  set cell [eco_spare $cell]
  regexp {^(spare_g\d+)_} $cell -> group
  eco_connect $cell A $input
  if {$kind == "nand2"} {
    eco_connect $cell B [$::eco_block findNet ${group}_high]
  }
  return [eco_output $cell Y $name]
}

# A reset net of a clock domain for a new register, from the reset pins of the registers whose
# names match the pattern and whose clock comes from the clock's port, gated or not: the nearest
# net that reaches only RESET_B pins. Rerouting a net that also reaches SET_B pins of sdfstp cells
# puts access vias onto the cells' own mcon there (ct.1_b).
proc eco_reset_net {clock pattern point} {
  lassign $point x y
  set best {}
  foreach inst [$::eco_block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clk [$inst findITerm CLK]
    if {$reset == "NULL" || $clk == "NULL" || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set net [$reset getNet]
    if {$net == "NULL" || [$clk getNet] == "NULL" || [regexp {^spare_g} [$net getName]]
        || [lindex [eco_clock_source [$clk getNet]] 0] != $clock} {
      continue
    }
    set clean 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "SET_B"} {
        set clean 0
        break
      }
    }
    if {!$clean} {
      continue
    }
    lassign [eco_centre [$inst getName]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best == {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == {}} {
    utl::error FLW 944 "No reset net of $clock reaches RESET_B pins alone."
  }
  return $best
}

# A register with a load enable: a MUX2 in front of a spare flop, selected by the enable in
# its own sense. The flop's output net, which also feeds the next scan element, takes the name
# NAME_q, so that the sign-off can name the register; its input net is NAME_d. The MUX2 may be
# picked by the caller.
proc eco_enabled_flop {flop enable data name {mux ""}} {
  lassign $enable select inverted
  if {$mux == ""} {
    set mux [eco_pick mux2 [list [eco_centre $flop]]]
  }
  # A 1x driver takes an inverter beside the pin nearest the mux when it stands over 100 um off,
  # and the mux the other sense. The inverter drives up to 200 um alone. On the base of release
  # 1.6 a NAND3 carried the CONTROL write enable 140 um to the lockout register's mux with an edge
  # of 1.12 ns at ss.
  set near [eco_nearest [eco_net_points $select] [eco_centre $mux]]
  set distance [expr {[eco_distance $mux [list $near]] / double([$::eco_block getDbUnitsPerMicron])}]
  set reach 150
  if {$distance > 100 && [eco_drive $select] == 1} {
    set select [eco_inverter [list $near] $select ${name}_enable_n]
    set inverted [expr {!$inverted}]
    set reach 200
  }
  set select [eco_inverter_chain $select [eco_centre $mux] $reach ${name}_enable]
  set q [eco_pin_net $flop Q]
  $q rename ${name}_q
  eco_touch $q
  eco_connect $mux S $select
  eco_connect $mux [expr {$inverted ? "A1" : "A0"}] $q
  eco_connect $mux [expr {$inverted ? "A0" : "A1"}] $data
  eco_connect $flop D [eco_output $mux X ${name}_d]
  return $q
}

proc eco_routing_setup {} {
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.3
  set_global_routing_layer_adjustment met3 0.15
  set_global_routing_layer_adjustment met4 0.15
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Old wires of every touched net go, and the router draws them again on met1 to met4.
# Antennas are cured by metal bridges alone, since no diode may be added.
proc eco_reroute {report_dir} {
  set names [lsort [dict keys $::eco_touched]]
  utl::info FLW 958 "Rerouting [llength $names] nets: [join $names { }]"
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_hold_spares
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) \
    -bridge_antennas -output_drc $report_dir/eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
  }
}

# SLOW NETS ROUTED AGAIN
# Nets whose slew at a load reads over WIRE_ECO_SLEW with the kit's worst-case extraction lose
# their wires and are routed again alone. The router can send a net that joins a congested
# channel late round the channel, where no repair sees its wire; routed alone on the finished
# layout it takes the straight way. Double width and spacing did worse: the wider wire's load
# slowed a 1x driver, and a net that needed three tracks kept its detour. No cell changes.
# Writes one line for each net to the report file.
proc eco_wire_extract {name} {
  extract_parasitics -ext_model_file $::env(WIRE_ECO_RULES)
  write_spef $::env(REPORTS_DIR)/$name.spef
  read_spef $::env(REPORTS_DIR)/$name.spef
}

proc eco_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin != ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc eco_reroute_slow {report_file} {
  foreach liberty $::env(SLOW_LIB_FILES) {
    read_liberty $liberty
  }
  define_process_corner -ext_model_index 0 $::env(WIRE_ECO_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_CONSTRAINTS)
  eco_wire_extract wire_eco_before

  # Clock nets keep their own rules, and the test pins' trees are under dont_touch
  set selected {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] != "SIGNAL" || [$net isDoNotTouch] || [$net getNonDefaultRule] != "NULL"} {
      continue
    }
    set slew [eco_load_slew $net]
    if {$slew > $::env(WIRE_ECO_SLEW)} {
      lappend selected [list $net $slew]
    }
  }
  utl::info FLW 915 "[llength $selected] nets over $::env(WIRE_ECO_SLEW) ns at a load"

  if {$selected != {}} {
    set ::eco_touched [dict create]
    global_route -start_incremental
    foreach entry $selected {
      eco_touch [lindex $entry 0]
    }
    eco_reroute $::env(REPORTS_DIR)
  }
  eco_wire_extract wire_eco_after
  set report [open $report_file w]
  puts $report "[llength $selected] nets over $::env(WIRE_ECO_SLEW) ns"
  foreach entry $selected {
    lassign $entry net before
    set line [format "%s %.3f -> %.3f ns" [$net getName] $before [eco_load_slew $net]]
    puts $report $line
    utl::info FLW 916 $line
  }
  close $report
}
