source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# GLOBAL ROUTE OF THE PLACEMENT
# One adjustment on every layer, so that a mouth's capacity is its tracks less that share
set adjustment 0.2
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose

# CHANNEL MOUTHS
# Demand at a mouth is the number of horizontal guides that cross the channel's end.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set survivors {}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  if {[regexp {^u_dec[./]} [$inst getName]]} {
    set survivors [$inst getBBox]
  } else {
    lappend memories [$inst getBBox]
  }
}
set v_x0 [$survivors xMin]
set v_x1 [$survivors xMax]
set below [$block getCoreArea]
set below [$below yMin]
set above [[$block getCoreArea] yMax]
foreach box $memories {
  if {[$box xMax] <= $v_x0} {
    continue
  }
  if {[$box yMax] <= [$survivors yMin]} {
    set below [expr {max($below, [$box yMax])}]
  } elseif {[$box yMin] >= [$survivors yMax]} {
    set above [expr {min($above, [$box yMin])}]
  }
}
set channels [list below $below [$survivors yMin] above [$survivors yMax] $above]

set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING" && [$layer getDirection] == "HORIZONTAL"
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend horizontal $layer
  }
}

proc tracks_between {block layer y0 y1} {
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y >= $y0 && $y <= $y1} {
      incr count
    }
  }
  return $count
}

set demand [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ni $horizontal} {
      continue
    }
    set box [$guide getBox]
    foreach {channel y0 y1} $channels {
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      foreach {mouth x} [list west $v_x0 east $v_x1] {
        if {[$box xMin] < $x && [$box xMax] > $x} {
          dict incr demand "$channel $mouth [$layer getName]"
        }
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_place_channels.txt w]
puts $report [format "%-7s %-5s %-5s %7s %9s %6s" channel mouth layer demand capacity usage]
foreach {channel y0 y1} $channels {
  foreach mouth {west east} {
    set total_demand 0
    set total_capacity 0
    foreach layer $horizontal {
      set key "$channel $mouth [$layer getName]"
      set used [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
      set capacity [expr {int([tracks_between $block $layer $y0 $y1] * (1 - $adjustment))}]
      incr total_demand $used
      incr total_capacity $capacity
      puts $report [format "%-7s %-5s %-5s %7d %9d %5.1f%%" $channel $mouth [$layer getName] $used $capacity \
        [expr {100.0 * $used / max(1, $capacity)}]]
    }
    set usage [expr {100.0 * $total_demand / max(1, $total_capacity)}]
    puts $report [format "%-7s %-5s %-5s %7d %9d %5.1f%%" $channel $mouth all $total_demand $total_capacity $usage]
    utl::info FLW 960 [format "Channel %s V, %s mouth: %d of %d horizontal tracks, %.1f %%" \
      $channel $mouth $total_demand $total_capacity $usage]
  }
}
close $report
