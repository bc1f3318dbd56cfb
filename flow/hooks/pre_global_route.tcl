# REPAIR COUNTS
source $::env(PROJECT_FLOW)/test_net_report.tcl
set ::test_net_before [test_net_census]

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER CAPACITY
# Lower layers keep room for pin access, so that detailed routing converges quickly
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# STRAPS UNDER MEMORY PINS
# The met4 straps end within a micron of a memory's edge, right under its met4 pins, so those
# pins could be reached only by vias inside them, which break spacing to the memory's own met3.
# Straps that end at a memory edge under a connected met4 pin are cut back, together with their
# via stacks there. Others keep their length, since a row gap's rails may reach the grid only
# through their vias beside the memory.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[[ord::get_db] getTech] findLayer met4]
set near [expr {round(1.0 * $dbu)}]
set cutback [expr {round($::env(STRAP_CUTBACK) * $dbu)}]
set straps [dict create]

# Connected met4 pin shapes of a memory within a micron of its south or north edge, as x ranges
proc edge_pins {inst met4 near} {
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  set found [dict create south {} north {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] != $met4} {
          continue
        }
        set box [$pin_box getBox]
        $transform apply $box
        if {[$box yMin] - [$outline yMin] <= $near} {
          dict lappend found south [list [$box xMin] [$box xMax]]
        }
        if {[$outline yMax] - [$box yMax] <= $near} {
          dict lappend found north [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $found
}

proc under_pin {ranges x0 x1 margin} {
  foreach range $ranges {
    if {[lindex $range 0] < $x1 + $margin && [lindex $range 1] > $x0 - $margin} {
      return 1
    }
  }
  return 0
}

set pin_margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set outline [$inst getBBox]
  set pins [edge_pins $inst $met4 $near]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] != $met4 || [$shape getDY] < [$shape getDX]} {
          continue
        }
        if {[$shape xMax] <= [$outline xMin] || [$shape xMin] >= [$outline xMax]} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set key [list $swire {*}$box]
        if {![dict exists $straps $key]} {
          dict set straps $key [list [$shape getWireShapeType] {*}$box]
        }
        set trimmed [dict get $straps $key]
        if {abs([$shape yMax] - [$outline yMin]) <= $near
            && [under_pin [dict get $pins south] [$shape xMin] [$shape xMax] $pin_margin]} {
          lset trimmed 4 [expr {[$shape yMax] - $cutback}]
        } elseif {abs([$shape yMin] - [$outline yMax]) <= $near
            && [under_pin [dict get $pins north] [$shape xMin] [$shape xMax] $pin_margin]} {
          lset trimmed 2 [expr {[$shape yMin] + $cutback}]
        }
        dict set straps $key $trimmed
      }
    }
  }
}

# A strap in a channel narrower than both cut-backs and a rail keeps no via, so it goes whole
set shortest [expr {round(2 * $::env(ROW_KEEPOUT) * $dbu)}]
set new_boxes [dict create]
set removed 0
dict for {key trimmed} $straps {
  lassign $key swire x0 y0 x1 y1
  lassign $trimmed type new_x0 new_y0 new_x1 new_y1
  if {$new_y0 == $y0 && $new_y1 == $y1} {
    continue
  }
  if {$new_y1 - $new_y0 < $shortest} {
    set new_y0 $y1
    set new_y1 $y1
  }
  foreach shape [$swire getWires] {
    if {[$shape xMin] < $x0 || [$shape xMax] > $x1} {
      continue
    }
    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {![$shape isVia] && [$shape getTechLayer] == $met4} {
      if {[$shape yMin] == $y0 && [$shape yMax] == $y1} {
        odb::dbSBox_destroy $shape
      }
    } elseif {$middle >= $y0 && $middle <= $y1 && ($middle < $new_y0 || $middle > $new_y1)} {
      odb::dbSBox_destroy $shape
    }
  }
  if {$new_y1 > $new_y0} {
    odb::dbSBox_create $swire $met4 $x0 $new_y0 $x1 $new_y1 $type
  } else {
    incr removed
  }
  dict set new_boxes [list $x0 $y0 $x1 $y1] [list $x0 $new_y0 $x1 $new_y1]
}

# The straps are the block's supply pins, which must keep to the drawn metal
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    set boxes {}
    set changed 0
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      set coords [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      if {$layer == $met4 && [dict exists $new_boxes $coords]} {
        set coords [dict get $new_boxes $coords]
        set changed 1
        if {[lindex $coords 3] <= [lindex $coords 1]} {
          continue
        }
      }
      lappend boxes [list $layer {*}$coords]
    }
    if {!$changed} {
      continue
    }
    set bterm [$bpin getBTerm]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach entry $boxes {
      odb::dbBox_create $bpin {*}$entry
    }
    $bpin setPlacementStatus $status
  }
}
utl::info FLW 980 "Cut back [dict size $new_boxes] straps at memory edges, $removed of them whole"
