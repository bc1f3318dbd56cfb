# TEST PIN DISTRIBUTION
# scan_en and test_mode are built anew from their loads once the clock tree has made its gate
# copies, and whatever repeaters stood between a pin and its loads go first. Each driver starts at
# buf_4 and grows, or is split at buf_16, until the slew at its loads meets the target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_loads $::env(TEST_NET_LEAF_LOADS)
set leaf_span [expr {$::env(TEST_NET_LEAF_SPAN) * $dbu}]
set branch_size $::env(TEST_NET_BRANCH)
set target_slew $::env(TEST_NET_SLEW)
set ::test_net_sizes {4 8 12 16}

set ::test_net_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::test_net_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Halves a list of {x y item} at the median of its longer side until each part holds at most size
# items and spans at most span dbu in x and in y (0 for no limit)
proc test_net_clusters {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || [llength $points] <= $size && ($span == 0 || max($dx, $dy) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [test_net_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [test_net_clusters [lrange $sorted $half end] $size $span]]
}

proc test_net_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# A driver at the nearest row point to x y, its input on net if given and its output on a net of
# its own name. An inverting leaf serves loads that took the pin inverted.
proc test_net_driver {name size inverted input x y} {
  set block [ord::get_db_block]
  set kind [expr {$inverted ? "inv" : "buf"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_$size] $name]
  set output [odb::dbNet_create $block ${name}_net]
  if {$input != {}} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm [expr {$inverted ? "Y" : "X"}]] connect $output
  set best {}
  foreach box $::test_net_rows {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 10000)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == {} || $distance < $best_distance} {
      set best [list $px $y0]
      set best_distance $distance
    }
  }
  $inst setLocation {*}[lmap value $best {expr {int($value)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc test_net_output {inst} {
  return [$inst findITerm [expr {[test_net_inverter $inst] ? "Y" : "X"}]]
}

# A load kept through repair, such as a clock gate's copy, is freed while it is moved
proc test_net_move {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net != {}} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# LOADS
# Every scan flop's scan enable and every clock gate's test enable must hang on scan_en. test_mode
# keeps its other loads (the reset synchronizers' bypass), and any other load of either pin keeps
# its place in the pin's tree.
set loads [dict create]
set load_source [dict create]
set old_cells {}
set old_nets {}
foreach port {scan_en test_mode} {
  set tree [test_net_tree $port]
  dict set loads $port [dict get $tree loads]
  lappend old_cells {*}[dict get $tree cells]
  lappend old_nets {*}[lrange [dict get $tree nets] 1 end]
  foreach load [dict get $tree loads] {
    lassign $load iterm inverted
    dict set load_source [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [expr {$inverted ? "$port inverted" : $port}]
  }
}
foreach kind {flop gate} {
  set enables($kind) 0
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] == "NULL"} {
    continue
  }
  set name [$inst getName]/SCE
  set taken [expr {[dict exists $load_source $name] ? [dict get $load_source $name] : "neither pin"}]
  if {$taken != "scan_en"} {
    utl::error FLW 865 "$name takes $taken, not scan_en."
  }
  incr enables([expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "gate" : "flop"}])
}
set others [expr {[llength [dict get $loads scan_en]] - $enables(flop) - $enables(gate)}]
utl::info FLW 869 "scan_en takes the SCE pins of $enables(flop) scan flops and $enables(gate) clock gates\
  and $others other loads; test_mode takes [llength [dict get $loads test_mode]] loads"

# A pin without loads keeps no tree
set ports {}
foreach port {scan_en test_mode} {
  if {[dict get $loads $port] != {}} {
    lappend ports $port
  }
}

# OLD TREES
foreach port {scan_en test_mode} {
  foreach load [dict get $loads $port] {
    test_net_move [lindex $load 0] {}
  }
}
foreach inst $old_cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
utl::info FLW 866 "Removed [llength $old_cells] repeaters from the test pins' trees"

# LEVELS
# levels($port) lists the drivers of each level from the leaves up, the pin's buffer last
foreach port $ports {
  set leaves {}
  foreach inverted {0 1} {
    set points {}
    foreach load [dict get $loads $port] {
      if {[lindex $load 1] == $inverted} {
        lappend points [list {*}[lrange [[lindex $load 0] getAvgXY] 1 2] [lindex $load 0]]
      }
    }
    if {$points == {}} {
      continue
    }
    foreach cluster [test_net_clusters $points $leaf_loads $leaf_span] {
      set leaf [test_net_driver ${port}_leaf_[llength $leaves] 4 $inverted {} {*}[test_net_centre $cluster]]
      foreach point $cluster {
        test_net_move [lindex $point 2] [[test_net_output $leaf] getNet]
      }
      lappend leaves [list {*}[test_net_centre $cluster] $leaf]
    }
  }
  set levels($port) [list [lmap leaf $leaves {lindex $leaf 2}]]
  set below $leaves
  while {[llength $below] > 1} {
    set level [llength $levels($port)]
    set above {}
    foreach group [test_net_clusters $below $branch_size 0] {
      set driver [test_net_driver ${port}_branch${level}_[llength $above] 4 0 {} {*}[test_net_centre $group]]
      foreach point $group {
        [[lindex $point 2] findITerm A] connect [[$driver findITerm X] getNet]
      }
      lappend above [list {*}[test_net_centre $group] $driver]
    }
    lappend levels($port) [lmap driver $above {lindex $driver 2}]
    set below $above
  }
  set pin [$block findBTerm $port]
  lassign [$pin getFirstPinLocation] found pin_x pin_y
  set root [test_net_driver ${port}_root 4 0 [$pin getNet] $pin_x $pin_y]
  [[lindex $below 0 2] findITerm A] connect [[$root findITerm X] getNet]
  lappend levels($port) [list $root]
}

# SIZES
# Level by level from the leaves, twice over so that each level sees the sizes below it, a driver
# whose slowest load is over the target takes the next size; at buf_16 it hands half of its loads
# to a twin beside them, on the same input. The pin's buffer is never split.
proc test_net_slowest {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[[test_net_output $inst] getNet] getName]]] {
    if {[get_property $pin direction] == "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

unset_case_analysis [get_ports {scan_en test_mode}]
set splits 0
foreach sweep {1 2} {
  foreach port $ports {
    set sized {}
    foreach drivers $levels($port) {
      for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set over {}
        foreach inst $drivers {
          if {[test_net_slowest $inst] > $target_slew} {
            lappend over $inst
          }
        }
        if {$over == {}} {
          break
        }
        foreach inst $over {
          regexp {_([0-9]+)$} [[$inst getMaster] getName] -> size
          set step [lsearch -exact $::test_net_sizes $size]
          if {$step < [llength $::test_net_sizes] - 1} {
            set kind [expr {[test_net_inverter $inst] ? "inv" : "buf"}]
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_[lindex $::test_net_sizes $step+1]]
            continue
          }
          set loads_of {}
          foreach iterm [[[test_net_output $inst] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads_of [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
            }
          }
          if {[string match *_root [$inst getName]] || [llength $loads_of] < 2} {
            continue
          }
          set sorted [lindex [test_net_clusters $loads_of [expr {[llength $loads_of] - 1}] 0] end]
          set twin [test_net_driver [$inst getName]_s$splits 16 [test_net_inverter $inst] \
            [[$inst findITerm A] getNet] {*}[test_net_centre $sorted]]
          foreach point $sorted {
            test_net_move [lindex $point 2] [[test_net_output $twin] getNet]
          }
          lappend drivers $twin
          incr splits
        }
      }
      lappend sized $drivers
    }
    set levels($port) $sized
  }
}
estimate_parasitics -placement

# KEPT THROUGH REPAIR
# The cells keep their sizes and places, and the nets their loads. The nets are freed again for
# the antenna diodes after global routing, since no cell can join a net under dont_touch.
foreach port $ports {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
  set cells 0
  set shape {}
  foreach drivers $levels($port) {
    set sizes [dict create]
    foreach inst $drivers {
      $inst setDoNotTouch 1
      [[test_net_output $inst] getNet] setDoNotTouch 1
      dict incr sizes [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
      incr cells
    }
    lappend shape "[llength $drivers] ([join [lmap {cell count} $sizes {string cat "$count $cell"}] {, }])"
  }
  set slowest [tcl::mathfunc::max {*}[lmap inst [concat {*}$levels($port)] {test_net_slowest $inst}]]
  utl::info FLW 867 [format "%s: %d loads, %d cells in %d levels from the leaves up: %s; slowest load %.3f ns" \
    $port [llength [dict get $loads $port]] $cells [llength $levels($port)] [join $shape "; "] $slowest]
}
utl::info FLW 868 "$splits test drivers split at buf_16"
set_case_analysis 0 [get_ports {scan_en test_mode}]
