# SPARE GROUPS
# Placed on the globally placed design, before the chains are stitched, so that their
# flops join the chains and the clock tree. Detailed placement legalises them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set library sky130_fd_sc_hd__
set group_cells {nand2_1 nand2 nor2_1 nor2 inv_1 inv mux2_1 mux2 xor2_1 xor2 sdfrtp_1 flop0 sdfrtp_1 flop1}
# Groups are placed to cover a little short of the reach, since repair and legalisation
# still move cells and add buffers.
set reach [expr {0.9 * $::env(SPARE_REACH) * $dbu}]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {master} {
  return [expr {[$master getType] == "CORE" && ![string match *tapvpwrvgnd* [$master getName]]}]
}

# Net of a port, or of the buffer that the flow put behind an input port
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# LOGIC CELLS
set logic_area 0
set logic_points {}
set dense_points {}
set ring_points {}
set core_clock [port_net $block core_clk]
set ring_clock [port_net $block ring_clk]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} {
    continue
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set point [centre_of $inst]
  lappend logic_points $point
  foreach unit $::env(SPARE_DENSE_UNITS) {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend dense_points $point
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin != "NULL" && [$clock_pin getNet] == $ring_clock} {
    lappend ring_points $point
  }
}

set group_area 0
foreach {cell role} $group_cells {
  set master [$db findMaster $library$cell]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tie_master [$db findMaster ${library}conb_1]
set group_area [expr {$group_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
set budget [expr {max(1, round($::env(SPARE_AREA_SHARE) * $logic_area / $group_area))}]
utl::info FLW 940 [format "Logic area %.0f um2, group %.1f um2, budget %d groups" $logic_area $group_area $budget]

# ROW AREA
# Rows less the hard placement blockages. Soft-blocked channels keep their groups, since the
# buffers of the memory pins and the repair stand there.
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $blocked {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    if {$cut_y0 >= [$box yMax] || $cut_y1 <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$cut_x0 > $x0} {
        lappend kept [list $x0 [expr {min($x1, $cut_x0)}]]
      }
      if {$cut_x1 < $x1} {
        lappend kept [list [expr {max($x0, $cut_x1)}] $x1]
      }
    }
    set pieces [lmap piece $kept {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
  }
  foreach piece $pieces {
    lappend row_boxes [list [lindex $piece 0] [$box yMin] [lindex $piece 1] [$box yMax]]
  }
}

proc nearest_row_point {row_boxes x y} {
  set best {}
  foreach box $row_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set px [expr {min(max($x, $box_x0), $box_x1)}]
    set py [expr {min(max($y, $box_y0), $box_y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == {} || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc squared {a b} {
  return [expr {double([lindex $a 0] - [lindex $b 0]) ** 2 + double([lindex $a 1] - [lindex $b 1]) ** 2}]
}

# Distance from each point to its nearest site, kept up to date as sites are added
proc update_distances {points distances site} {
  set updated {}
  foreach point $points distance $distances {
    lappend updated [expr {min($distance, [squared $point $site])}]
  }
  return $updated
}

# SITES
# A square grid whose diagonal half-pitch is the reach covers the block; sites that fall
# in a memory move to the nearest row, and those with no logic cell in reach are dropped.
set core [$block getCoreArea]
set pitch [expr {int($reach * sqrt(2))}]
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set site [nearest_row_point $row_boxes $x $y]
    foreach point $logic_points {
      if {[squared $point $site] <= double($reach) ** 2} {
        lappend sites $site
        break
      }
    }
  }
}

# The memories' connected pins get buffers after placement, so a row point beside each counts
# as a logic cell
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend logic_points [nearest_row_point $row_boxes $x $y]
    }
  }
}

# Cover every logic cell: a site goes on the cell farthest from all sites
set far [lrepeat [llength $logic_points] Inf]
foreach site $sites {
  set far [update_distances $logic_points $far $site]
}
while {1} {
  set worst 0
  set index -1
  foreach distance $far {
    incr index
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
  }
  if {$worst <= double($reach) ** 2} {
    break
  }
  set site [lindex $logic_points $worst_index]
  lappend sites $site
  set far [update_distances $logic_points $far $site]
}
utl::info FLW 941 [format "%d groups cover every logic cell within %.0f um." [llength $sites] [expr {$reach / $dbu}]]

# Denser where the ACS array and the reconstructor datapath lie: the rest of the budget
# goes, one at a time, to the cell of those units farthest from any group.
set near [lrepeat [llength $dense_points] Inf]
foreach site $sites {
  set near [update_distances $dense_points $near $site]
}
while {[llength $sites] < $budget && [llength $dense_points] > 0} {
  set worst -1
  set index -1
  foreach distance $near {
    incr index
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
  }
  set site [lindex $dense_points $worst_index]
  lappend sites $site
  set near [update_distances $dense_points $near $site]
}

# RING AREA
# Groups inside the box of the middle 90 % of the ring_clk flops clock their flops on ring_clk.
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set ring_box {}
if {[llength $ring_points] > 0} {
  set xs [lmap point $ring_points {lindex $point 0}]
  set ys [lmap point $ring_points {lindex $point 1}]
  set ring_box [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
}

proc in_box {point box} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  return [expr {$box != {} && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set inside 0
foreach site $sites {
  incr inside [in_box $site $ring_box]
}
if {$inside == 0 && [llength $ring_points] > 0} {
  lassign $ring_box x0 y0 x1 y1
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend sites [nearest_row_point $row_boxes {*}$middle]
  set ring_box [list {*}[lindex $sites end] {*}[lindex $sites end]]
}

# GROUPS
# Gates on one row and flops on the next; inputs tied, SCE on the scan enable, taken from a scan
# flop because a clock gate's SCE is its test enable.
set enable_net "NULL"
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin != "NULL" && [$pin getNet] != "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
    set enable_net [$pin getNet]
    break
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dont_touch {}
set group 0
set ring_groups 0
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_g%03d" $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  lappend dont_touch ${prefix}_tie
  set ring_group [in_box $site $ring_box]
  incr ring_groups $ring_group
  set clock [expr {$ring_group ? $ring_clock : $core_clock}]
  set placed(gates) [expr {$x - 9 * $dbu}]
  set placed(flops) [expr {$x - 12 * $dbu}]
  $tie setLocation [expr {$placed(gates) - [$tie_master getWidth]}] $y
  $tie setPlacementStatus PLACED
  foreach {cell role} $group_cells {
    set master [$db findMaster $library$cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- $pin {
        CLK { $iterm connect $clock }
        SCE { if {$enable_net != "NULL"} { $iterm connect $enable_net } }
        SCD { }
        RESET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
    set row [expr {[string match flop* $role] ? "flops" : "gates"}]
    set row_y [expr {$row == "flops" ? $y + $row_height : $y}]
    $inst setLocation $placed($row) $row_y
    $inst setPlacementStatus PLACED
    set placed($row) [expr {$placed($row) + [$master getWidth]}]
    if {$row == "gates"} {
      lappend dont_touch ${prefix}_$role
    }
  }
  incr group
}
set_dont_touch [get_cells $dont_touch]
utl::info FLW 942 "Placed $group spare groups, $ring_groups of them on ring_clk."
