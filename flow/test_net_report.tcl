# TEST PINS' NETS
# Buffers, inverters and delay cells count as repeaters; a chain of them from scan_en or
# test_mode to its loads is that pin's tree.
proc test_net_repeater {inst} {
  return [regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlygate[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]]
}

proc test_net_inverter {inst} {
  return [regexp {__(clk)?(inv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# The nets, repeaters and loads of a pin's tree; a load comes as {iterm inverted}
proc test_net_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set cells {}
  set loads {}
  set pending [list [list $net 0]]
  while {$pending != {}} {
    set pending [lassign $pending item]
    lassign $item net inverted
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![test_net_repeater $inst]} {
        lappend loads [list $iterm $inverted]
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [test_net_inverter $inst]}]]
        }
      }
    }
  }
  return [dict create nets $nets cells $cells loads $loads]
}

# Every repeater's name, and whether it stands in a test pin's tree
proc test_net_census {} {
  set tree [dict create]
  foreach port {scan_en test_mode} {
    foreach inst [dict get [test_net_tree $port] cells] {
      dict set tree [$inst getName] 1
    }
  }
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[test_net_repeater $inst]} {
      dict set names [$inst getName] [dict exists $tree [$inst getName]]
    }
  }
  return $names
}

# Logic and diodes, without taps and fill, as sign-off counts the cell area
proc test_net_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# REPAIR COUNTS
# Repeaters that a repair added and removed since the census, on the test pins' trees and
# elsewhere, and the cell area after it
proc test_net_repair_report {step before} {
  set after [test_net_census]
  foreach side {0 1} {
    set added($side) 0
    set removed($side) 0
  }
  dict for {name on_test} $after {
    if {![dict exists $before $name]} {
      incr added($on_test)
    }
  }
  dict for {name on_test} $before {
    if {![dict exists $after $name]} {
      incr removed($on_test)
    }
  }
  utl::info FLW 860 [format "%s: buffers added %d on the test pins' nets and %d on other nets, removed %d and %d;\
    cell area %.0f um2" $step $added(1) $added(0) $removed(1) $removed(0) [test_net_cell_area]]
}

# SLEW AT THE TEST PINS' LOADS
# The worst slew at ss over the scan flops' scan enables and the clock gates' test enables on
# scan_en's tree, and over test_mode's loads, with parasitics from the placement, the global route
# or the extracted SPEF. An SCE pin off scan_en's tree is reported. Both modes hold the test pins
# constant, and the timer gives a constant net neither wires nor slew, so the pins are freed while
# measured and held at 0 again after it.
proc test_net_slew_report {step parasitics} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {$parasitics != "spef"} {
    estimate_parasitics -$parasitics
  }

  # Loads by kind
  foreach kind {flop gate mode} {
    set loads($kind) {}
  }
  set on_scan_en [dict create]
  set diodes 0
  foreach port {scan_en test_mode} {
    foreach load [dict get [test_net_tree $port] loads] {
      set iterm [lindex $load 0]
      set master [[[$iterm getInst] getMaster] getName]
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[string match *__diode_* $master]} {
        incr diodes
      } elseif {$port == "test_mode"} {
        lappend loads(mode) $name
      } elseif {[[$iterm getMTerm] getName] == "SCE"} {
        lappend loads([expr {[string match *dlclkp* $master] ? "gate" : "flop"}]) $name
        dict set on_scan_en $name 1
      }
    }
  }
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCE] != "NULL" && ![dict exists $on_scan_en [$inst getName]/SCE]} {
      lappend stray [$inst getName]/SCE
    }
  }
  if {$stray != {}} {
    utl::warn FLW 859 "$step: [llength $stray] SCE pins are off scan_en's tree, first [lindex $stray 0]"
  }

  foreach kind {flop gate mode} {
    set count [llength $loads($kind)]
    if {$count == 0} {
      if {$kind != "mode"} {
        utl::error FLW 862 "No [expr {$kind == "flop" ? "scan flop's" : "clock gate's"}] SCE pin is on scan_en's tree."
      }
      continue
    }
    set worst -1
    foreach name $loads($kind) {
      set pin [get_pins $name]
      sta::redirect_string_begin
      report_slews -scenes slow -digits 4 $pin
      set text [sta::redirect_string_end]
      if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        utl::error FLW 861 "No slew at $name: $text"
      }
      if {max($rise, $fall) > $worst} {
        set worst [expr {max($rise, $fall)}]
        set at $pin
      }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -scenes slow -net [get_nets -of_objects $at] -digits 4
    set text [sta::redirect_string_end]
    set limit "?"
    regexp {\n\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text -> limit
    set what [dict get {flop "scan enables of %d flops" gate "test enables of %d clock gates"
      mode "%d loads of test_mode"} $kind]
    utl::info FLW 863 [format "%s: worst slew at ss over the %s %.3f ns at %s, limit %s ns" \
      $step [format $what $count] $worst [get_full_name $at] $limit]
  }
  utl::info FLW 864 "$step: $diodes antenna diodes on the test pins' nets"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {$parasitics != "spef"} {
    estimate_parasitics -$parasitics
  }
}
