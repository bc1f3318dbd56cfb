# CORE CLOCK TREE
# The core_clk tree is built here, before the tree builder, from the pin, the memories and the
# placed sinks (specification, section Clock tree):
#   root     a driver beside the pin; the trunk runs from it up the row gap to the spine
#   spine    drivers on the band's middle line, each for a quarter or so of the leaves
#   columns  drivers on the spine, each for about a hundred leaves
#   taps     a driver at the centre of at most sixteen leaves, or a copy of a wide clock gate
#            over leaf buffers of that gate's registers
#   leaves   a buffer for each cluster of registers, a copy of a narrow clock gate for each
#            cluster of its registers, and each memory's clock gate beside its clock pin
# Levels are grouped from the leaves up by halving at the median, so that each driver stands at
# the centre of what it drives. With the placement's wires at the slow corner, a driver over its
# stage budget is then split, cells whose registers all come early are made smaller, and the
# earliest taps and leaves get a small pad buffer, so that the registers arrive together. The
# tree builder builds the ring clock only: given the taps' nets, it balanced no net against
# another, and the registers spread over 1 ns (run record k1).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_name core_clk
# Buffers of the tree above the leaves, and of the leaves, are each of one kind: buf or clkbuf
set ::tree_kind $::env(CLOCK_BUFFER_KIND)
set ::leaf_kind $::env(CLOCK_LEAF_KIND)
set ::tap_kind $::env(CLOCK_TAP_KIND)
set top_cell sky130_fd_sc_hd__${::tree_kind}_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set pad_cell sky130_fd_sc_hd__buf_2

# Leaves under a tap, a column driver and a spine driver, at most
set tap_leaves $::env(CLOCK_TAP_LEAVES)
set tap_span [expr {$::env(CLOCK_TAP_SPAN) * $dbu}]
set column_leaves $::env(CLOCK_COLUMN_LEAVES)
set spine_leaves $::env(CLOCK_SPINE_LEAVES)
# Registers under a leaf buffer and a gate copy (on either clock), and their span in x and y, at
# most
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_span [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set gate_size $::env(CLOCK_GATE_SIZE)
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
# A gate whose registers spread wider than one copy's cluster heads taps of its own: its
# registers fall into leaves of at most this many within this span, and a copy of the gate drives
# each group of at most this many leaves within this span, from a column driver. Its subtree is
# then still while the gate is closed.
set gate_leaf_size $::env(CLOCK_GATE_LEAF_SIZE)
set gate_leaf_span [expr {$::env(CLOCK_GATE_LEAF_SPAN) * $dbu}]
set gate_tap_leaves $::env(CLOCK_GATE_TAP_LEAVES)
set gate_tap_span [expr {$::env(CLOCK_GATE_TAP_SPAN) * $dbu}]
# With a number of taps here, such a gate's leaves hang instead on taps of their own, and a copy
# of the gate drives each group of at most this many of those taps within this span, from a
# spine driver, as a column driver does
set gate_column_taps $::env(CLOCK_GATE_COLUMN_TAPS)
set gate_column_span [expr {$::env(CLOCK_GATE_COLUMN_SPAN) * $dbu}]
# Leaf buffer sizes by registers: buf up to 8 registers on size 4, 16 on 8, 24 on 12; clkbuf up
# to 8 on size 4 and 20 on size 8
set ::clock_leaf_sizes [expr {$::leaf_kind == "buf" ? {8 4 16 8 24 12} : {8 4 20 8}}]
proc sizes_of {kind} {
  return [lmap size [expr {$kind == "buf" ? {4 8 12 16} : {4 8 16}}] {string cat sky130_fd_sc_hd__ $kind _ $size}]
}
# A leaf buffer with more registers than this stays at buf_8 or larger; buf_4 on 11 registers
# within 80 um gave 162 ps of clock slew at typical, over sign-off's 150 ps
set ::clock_leaf_least 8
# Cells whose registers all come earlier than the window below the latest are made smaller
set balance_rounds $::env(CLOCK_BALANCE_ROUNDS)
set balance_window $::env(CLOCK_BALANCE_WINDOW)
set balance_guard $::env(CLOCK_BALANCE_GUARD)
set balance_target $::env(CLOCK_BALANCE_TARGET)
# Stage budgets at the slow corner with the placement's wires, in ns; a driver over its budget
# is split
set budget(spine) $::env(CLOCK_SPINE_BUDGET)
set budget(column) $::env(CLOCK_COLUMN_BUDGET)
set budget(tap) $::env(CLOCK_TAP_BUDGET)
set budget(leaf) $::env(CLOCK_LEAF_BUDGET)
# A gate's copy is the weaker driver, and its stage is estimated short by more
set gate_budget $::env(CLOCK_GATE_BUDGET)
# The least delay of a pad at the slow corner, and how much earlier still a cell's registers must
# come to get one: the routed tree runs later than the placement's estimate, and unevenly
set leaf_slew_limit $::env(CLOCK_LEAF_SLEW)
set pad_delay 0.35
set pad_guard $::env(CLOCK_PAD_GUARD)

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc leaf_cell {registers} {
  foreach {limit size} $::clock_leaf_sizes {
    if {$registers <= $limit} {
      return sky130_fd_sc_hd__${::leaf_kind}_$size
    }
  }
  return sky130_fd_sc_hd__${::leaf_kind}_16
}

proc tap_cell {leaves} {
  if {$::tap_kind != "buf"} {
    return sky130_fd_sc_hd__${::tap_kind}_16
  }
  return sky130_fd_sc_hd__buf_[expr {$leaves <= 8 ? 12 : 16}]
}

# Rows are cut under the memories and hard blockages, so the nearest row point is a legal place
set ::clock_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::clock_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc place_at {inst x y} {
  set best {}
  foreach box $::clock_rows {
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
}

# A new buffer at x y, with its input on net, if given, and an output net of its own, named after
# the clock as the builder names its nets, since the respin's stages find a register's clock so
proc new_driver {name master_name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_core_clk]
  $output setSigType CLOCK
  if {$net != {}} {
    [$inst findITerm A] connect $net
  }
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  return $inst
}

# A copy of a clock gate with the same enable and test enable, its clock input free and its
# output on a net of its own
proc copy_gate {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_[lindex [split $name _] end]"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

proc position {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc input_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  return $loads
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
}

# Halves a list of {x y item ?weight?} at the median weight of its longer side until each part
# weighs at most size and spans at most span dbu in x and in y
proc weight {points} {
  set total 0
  foreach point $points {
    incr total [expr {[llength $point] > 3 ? [lindex $point 3] : 1}]
  }
  return $total
}

proc bisect {points size {span 0}} {
  if {$points == {}} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || [weight $points] <= $size && ($span == 0 || max($dx, $dy) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[weight $points] / 2.0}]
  set sum 0
  set cut 1
  foreach point [lrange $sorted 0 end-1] {
    incr sum [expr {[llength $point] > 3 ? [lindex $point 3] : 1}]
    if {$sum >= $half} {
      break
    }
    incr cut
  }
  # A heavy last point still leaves it a part of its own
  set cut [expr {min($cut, [llength $points] - 1)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [bisect [lrange $sorted $cut end] $size $span]]
}

# FLOORPLAN
# The spine runs along the middle of the band, between the tops of the memories beside the pin's
# row gap and the bottoms of the other row
set core [$block getCoreArea]
set pin [$block findBTerm $clock_name]
lassign [$pin getFirstPinLocation] found pin_x pin_y
set clock_net [$pin getNet]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] + 50 * $dbu} {
    if {[$box xMin] <= $pin_x + 100 * $dbu && [$box xMax] >= $pin_x - 100 * $dbu} {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  } elseif {[$box yMax] > [$core yMax] - 50 * $dbu} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
utl::info FLW 930 [format "pin at (%.1f, %.1f) um; band from y %.1f to %.1f um, spine at y %.1f um" \
  [um $pin_x] [um $pin_y] [um $south_top] [um $north_bottom] [um $spine_y]]

# SINKS
# Every input on the clock's net before the tree is a register or a clock gate
set registers {}
set gates {}
set memory_gates {}
foreach iterm [input_loads $clock_net] {
  set inst [$iterm getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend registers [list {*}[position $iterm] $iterm]
  } else {
    set loads [input_loads [[$inst findITerm GCLK] getNet]]
    set memory [lindex $loads 0]
    if {[llength $loads] == 1 && [[[$memory getInst] getMaster] getType] == "BLOCK"} {
      lappend memory_gates [list $inst $memory]
    } else {
      lappend gates [list $inst $loads]
    }
  }
  $iterm disconnect
}

# LEAVES
# A leaf is {x y clock-input}. The first cluster of a gate keeps the gate; each other cluster
# gets a copy with the same enable and test enable.
set leaves {}
set buffers 0
foreach cluster [bisect $registers $leaf_size $leaf_span] {
  set leaf [new_driver clock_leaf_$buffers [leaf_cell [llength $cluster]] {} {*}[centre $cluster]]
  foreach point $cluster {
    [lindex $point 2] connect [[$leaf findITerm X] getNet]
  }
  lappend leaves [list {*}[centre $cluster] [$leaf findITerm A]]
  incr buffers
}
set copies 0
set gate_taps {}
set gate_columns {}
set gated_taps {}
set gated_leaves {}
foreach gate $gates {
  lassign $gate inst loads
  set points [lmap load $loads {list {*}[position $load] $load}]
  set clusters [bisect $points $gate_size $gate_span]
  if {[llength $clusters] > 1 && $gate_tap_leaves > 0} {
    # The gate heads taps of its own
    set under {}
    foreach cluster [bisect $points $gate_leaf_size $gate_leaf_span] {
      set leaf [new_driver clock_leaf_$buffers [leaf_cell [llength $cluster]] {} {*}[centre $cluster]]
      foreach point $cluster {
        [lindex $point 2] disconnect
        [lindex $point 2] connect [[$leaf findITerm X] getNet]
      }
      lappend under [list {*}[centre $cluster] [$leaf findITerm A]]
      lappend gated_leaves [$leaf findITerm A]
      incr buffers
    }
    if {$gate_column_taps > 0} {
      set below {}
      foreach group [bisect $under $gate_tap_leaves $gate_tap_span] {
        set tap [new_driver clock_tap_g[llength $gated_taps] [tap_cell [llength $group]] {} {*}[centre $group]]
        foreach leaf $group {
          [lindex $leaf 2] connect [[$tap findITerm X] getNet]
        }
        lappend below [list {*}[centre $group] [$tap findITerm A] [llength $group]]
        lappend gated_taps $tap
      }
      set first 1
      foreach group [bisect $below $gate_column_taps $gate_column_span] {
        if {$first} {
          set copy $inst
          set first 0
        } else {
          incr copies
          set copy [copy_gate $inst "[$inst getName]_c$copies"]
        }
        foreach tap $group {
          [lindex $tap 2] connect [[$copy findITerm GCLK] getNet]
        }
        $copy swapMaster [[ord::get_db] findMaster $gate_cell]
        place_at $copy {*}[centre $group]
        lappend gate_columns [list {*}[centre $group] [$copy findITerm CLK] [weight $group]]
      }
      continue
    }
    set first 1
    foreach group [bisect $under $gate_tap_leaves $gate_tap_span] {
      if {$first} {
        set copy $inst
        set first 0
      } else {
        incr copies
        set copy [copy_gate $inst "[$inst getName]_c$copies"]
      }
      foreach leaf $group {
        [lindex $leaf 2] connect [[$copy findITerm GCLK] getNet]
      }
      $copy swapMaster [[ord::get_db] findMaster $gate_cell]
      place_at $copy {*}[centre $group]
      lappend gate_taps [list {*}[centre $group] [$copy findITerm CLK] [llength $group]]
    }
    continue
  }
  set first 1
  foreach cluster $clusters {
    if {$first} {
      set copy $inst
      set first 0
    } else {
      incr copies
      set copy [copy_gate $inst "[$inst getName]_c$copies"]
      set net [[$copy findITerm GCLK] getNet]
      foreach point $cluster {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
      }
    }
    $copy swapMaster [[ord::get_db] findMaster $gate_cell]
    place_at $copy {*}[centre $cluster]
    lappend leaves [list {*}[centre $cluster] [$copy findITerm CLK]]
  }
}
foreach gate $memory_gates {
  lassign $gate inst memory
  $inst swapMaster [[ord::get_db] findMaster $gate_cell]
  place_at $inst {*}[position $memory]
  lappend leaves [list {*}[position $memory] [$inst findITerm CLK]]
}
utl::info FLW 931 "[expr {[llength $leaves] + [llength $gated_leaves]}] leaves: $buffers buffers\
  ([llength $gated_leaves] behind gates), [llength $gates] register clock gates with $copies copies\
  ([llength $gate_taps] at the taps, [llength $gate_columns] at the columns over [llength $gated_taps] taps of\
  their own), [llength $memory_gates] memory gates"

# TAPS, COLUMNS, SPINE AND ROOT
set taps {}
foreach group [bisect $leaves $tap_leaves $tap_span] {
  set tap [new_driver clock_tap_[llength $taps] [tap_cell [llength $group]] {} {*}[centre $group]]
  foreach leaf $group {
    [lindex $leaf 2] connect [[$tap findITerm X] getNet]
  }
  lappend taps [list {*}[centre $group] [$tap findITerm A] [llength $group]]
}
set columns {}
foreach group [bisect [concat $taps $gate_taps] $column_leaves] {
  lassign [centre $group] x y
  set column [new_driver clock_column_[llength $columns] $top_cell {} $x $spine_y]
  foreach tap $group {
    [lindex $tap 2] connect [[$column findITerm X] getNet]
  }
  lappend columns [list $x $spine_y [$column findITerm A] [weight $group]]
}
$clock_net setSigType CLOCK
# Each root stands beside the pin with a trunk of its own and drives its share of the spine
# drivers, the first the westmost, so that no root drives the whole spine's wire
set roots {}
foreach master $::env(CLOCK_ROOT_CELLS) {
  set index [llength $roots]
  set name [expr {$index == 0 ? "clock_root" : "clock_root_$index"}]
  lappend roots [new_driver $name sky130_fd_sc_hd__$master $clock_net [expr {$pin_x + $index * 8 * $dbu}] $pin_y]
}
set spine_groups [lsort -real -index 0 [lmap group [bisect [concat $columns $gate_columns] $spine_leaves] {
  list [lindex [centre $group] 0] $group
}]]
set spines {}
foreach pair $spine_groups {
  lassign $pair x group
  set root [lindex $roots [expr {[llength $spines] * [llength $roots] / [llength $spine_groups]}]]
  set spine [new_driver clock_spine_[llength $spines] $top_cell [[$root findITerm X] getNet] $x $spine_y]
  foreach column $group {
    [lindex $column 2] connect [[$spine findITerm X] getNet]
  }
  lappend spines $spine
  utl::info FLW 932 [format "spine driver %d at (%.1f, %.1f) um: %d columns, %d leaves" \
    [expr {[llength $spines] - 1}] [um $x] [um $spine_y] [llength $group] [weight $group]]
}
utl::info FLW 933 "[llength $spines] spine drivers, [llength $columns] column drivers, [llength $taps] taps"

# The worst slew at the registers under a leaf, at the slow corner with the placement's wires
proc leaf_slew {inst} {
  set worst 0
  foreach load [input_loads [[clock_output $inst] getNet]] {
    set name "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"
    set pin [get_pins -of_objects [get_nets [[$load getNet] getName]] -filter "full_name == $name"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc larger {inst} {
  set master [[$inst getMaster] getName]
  set steps [sizes_of [expr {[string match *clkbuf* $master] ? "clkbuf" : "buf"}]]
  set step [lsearch -exact $steps $master]
  if {$step < 0 || $step >= [llength $steps] - 1} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$step + 1}]]]
  return 1
}

# LEAF SLEW
# Sign-off holds the clock slew at the registers to 150 ps at typical. Gated leaves of 6 registers
# over 80 to 100 um, and leaves of 22 that the balance had cut to clkbuf_8, went over it (run
# record k3). With the placement's wires at ss, a limit of 0.21 ns kept every register of that
# base at 142 ps or less at typical when routed, so a leaf over it takes the next larger size.
# This comes before the splits, so that the stage of the leaf's driver counts the larger load.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set grown 0
foreach inst [lmap leaf [concat [lmap leaf $leaves {lindex $leaf 2}] $gated_leaves] {$leaf getInst}] {
  while {[leaf_slew $inst] > $leaf_slew_limit && [larger $inst]} {
    incr grown
  }
}
utl::info FLW 938 "leaf level: $grown sizes larger for slew"

# SPLITS
# With the wires estimated from the placement at the slow corner, a spine driver, column driver or
# tap whose stage (from its parent's output to its own) is over its budget hands half of what it
# drives, by the same halving, to a new driver of its size beside that half, on the same parent
set_propagated_clock [all_clocks]
proc stage_of {inst} {
  set input [clock_input $inst]
  set parent {}
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent $iterm
    }
  }
  set out [get_property [get_pins "[$inst getName]/[[[clock_output $inst] getMTerm] getName]"] arrival_max_rise]
  set from [get_property [get_pins "[[$parent getInst] getName]/[[$parent getMTerm] getName]"] arrival_max_rise]
  return [expr {$out - $from}]
}
set levels(spine) $spines
set levels(column) [lmap column [concat $columns $gate_columns] {[lindex $column 2] getInst}]
set levels(tap) [concat [lmap tap [concat $taps $gate_taps] {[lindex $tap 2] getInst}] $gated_taps]
set splits 0
foreach level {spine column tap} {
  estimate_parasitics -placement
  foreach inst $levels($level) {
    set limit $budget($level)
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set limit [expr {min($limit, $gate_budget)}]
    }
    if {[stage_of $inst] <= $limit} {
      continue
    }
    set children {}
    foreach load [input_loads [[clock_output $inst] getNet]] {
      lappend children [list {*}[position $load] $load]
    }
    if {[llength $children] < 2} {
      continue
    }
    set halves [bisect $children [expr {[llength $children] - 1}]]
    set half [lindex $halves end]
    lassign [centre $half] x y
    # A spine or column driver's twin stands beside it, so that the net above it grows by one
    # input and no wire
    if {$level != "tap"} {
      set x [[$inst getBBox] xMin]
      set y $spine_y
    }
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set twin [copy_gate $inst [$inst getName]_s$splits]
      [$twin findITerm CLK] connect [[clock_input $inst] getNet]
      place_at $twin $x $y
    } else {
      set twin [new_driver [$inst getName]_s$splits [[$inst getMaster] getName] [[clock_input $inst] getNet] $x $y]
    }
    foreach child $half {
      [lindex $child 2] disconnect
      [lindex $child 2] connect [[clock_output $twin] getNet]
    }
    lappend levels($level) $twin
    incr splits
  }
}
utl::info FLW 937 "$splits drivers split at their stage budgets"

# BALANCE
# Then each spine driver, column driver, tap and leaf whose registers all come earlier than the window below the latest takes
# the next smaller size, level by level from the top. Clock gates, the slowest leaves, keep
# their size.
proc latest_under {inst} {
  set latest {}
  foreach load [input_loads [[clock_output $inst] getNet]] {
    set below [$load getInst]
    if {[string match clock_* [$below getName]] || [string match *dlclkp* [[$below getMaster] getName]]} {
      set arrival [latest_under $below]
    } else {
      set name "[string map {\\ {}} [$below getName]]/[[$load getMTerm] getName]"
      set arrival [get_property [get_pins -of_objects [get_nets [[$load getNet] getName]] \
        -filter "full_name == $name"] arrival_max_rise]
    }
    if {$latest == {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc smaller {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} {
    return 0
  }
  # Taps keep size 8 or larger, as does a leaf of more than clock_leaf_least registers
  set least 0
  if {[string match clock_tap_* [$inst getName]]
      || ([string match clock_leaf_* [$inst getName]]
          && [llength [input_loads [[$inst findITerm X] getNet]]] > $::clock_leaf_least)} {
    set least 1
  }
  set steps [sizes_of [expr {[string match *clkbuf* $master] ? "clkbuf" : "buf"}]]
  set step [lsearch -exact $steps $master]
  if {$step > $least} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$step - 1}]]]
    return 1
  }
  return 0
}

set levels(leaf) [lmap leaf [concat [lmap leaf $leaves {lindex $leaf 2}] $gated_leaves] {$leaf getInst}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  foreach level {spine column tap leaf} {
    estimate_parasitics -placement
    set late [lsort -real -index 0 [lmap inst $levels($level) {list [latest_under $inst] $inst}]]
    set latest [expr {max([lindex $late end 0], $balance_target)}]
    set changed 0
    foreach pair $late {
      lassign $pair arrival inst
      if {$arrival < $latest - $balance_window} {
        # A smaller cell stands only if its registers stay a guard below the latest and its
        # stage within its budget; else it takes its size back
        set before [$inst getMaster]
        if {[smaller $inst]} {
          if {[latest_under $inst] > $latest - $balance_guard || [stage_of $inst] > $budget($level)
              || ($level == "leaf" && [leaf_slew $inst] > $leaf_slew_limit)} {
            $inst swapMaster $before
          } else {
            incr changed
          }
        }
      }
    }
    utl::info FLW 934 [format "balance round %d, %s level: registers from %.3f to %.3f ns, %d made smaller" \
      $round $level [lindex $late 0 0] $latest $changed]
  }
}

# PADS
# A tap, then a leaf, whose registers all come earlier than a pad's delay below the latest gets
# a small buffer in front of it, beside it
set pads 0
foreach level {tap leaf} {
  estimate_parasitics -placement
  set late [lmap inst $levels($level) {list [latest_under $inst] $inst}]
  set latest [tcl::mathfunc::max {*}[lmap pair $late {lindex $pair 0}]]
  set padded 0
  foreach pair $late {
    lassign $pair arrival inst
    if {$arrival < $latest - $pad_delay - $pad_guard} {
      set input [clock_input $inst]
      set net [$input getNet]
      $input disconnect
      set box [$inst getBBox]
      set pad [new_driver clock_pad_$pads $pad_cell $net [$box xMin] [$box yMin]]
      $input connect [[$pad findITerm X] getNet]
      incr pads
      incr padded
    }
  }
  utl::info FLW 935 [format "%s level: %d padded; latest register at %.3f ns" $level $padded $latest]
}

# RING CLOCK
# The tree builder builds the ring clock, and the nets behind its gates stay as they are. Each
# ring gate's registers therefore fall into clusters of at most 8 within 60 um, the gate keeping
# the first and a copy of it driving each other, all at the larger size.
set ring_net [$block findNet ring_clk]
set ring_gates 0
set ring_copies 0
foreach iterm [input_loads $ring_net] {
  set inst [$iterm getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  incr ring_gates
  set loads [input_loads [[$inst findITerm GCLK] getNet]]
  set first 1
  foreach cluster [bisect [lmap load $loads {list {*}[position $load] $load}] $gate_size $gate_span] {
    if {$first} {
      set copy $inst
      set first 0
    } else {
      incr copies
      incr ring_copies
      set copy [copy_gate $inst "[$inst getName]_c$copies"]
      [$copy findITerm CLK] connect $ring_net
      set net [[$copy findITerm GCLK] getNet]
      foreach point $cluster {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
      }
    }
    $copy swapMaster [[ord::get_db] findMaster $gate_cell]
    place_at $copy {*}[centre $cluster]
    # The tree builder, which builds this clock, would otherwise size a copy down
    $copy setDoNotTouch 1
  }
}
utl::info FLW 936 "$ring_gates ring clock gates with $ring_copies copies"
set ::clock_tree_nets [list ring_clk]
