source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(PROJECT_FLOW) memories.tcl]

# GLOBAL ROUTE OF THE PLACEMENT
# One adjustment on every layer, as in the base channel report, so that the figures compare
set adjustment 0.2
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
write_guides $::env(REPORTS_DIR)/3_place.guide

# CHANNELS
# A channel is the strip between two memories that face each other across at most
# channel_reach um with no memory between; its mouths are the ends of their common stretch.
set channel_reach 150.0
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set layers(horizontal) {}
set layers(vertical) {}
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING" || [$layer getRoutingLevel] < $min_level || [$layer getRoutingLevel] > $max_level} {
    continue
  }
  lappend layers([string tolower [$layer getDirection]]) $layer
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

proc clear_between {labels x0 y0 x1 y1} {
  foreach label [array names ::box] {
    if {$label ni $labels && [overlaps $::box($label) $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  return 1
}

foreach {label inst} $memories {
  set outline [$inst getBBox]
  set ::box($label) [list [um [$outline xMin]] [um [$outline yMin]] [um [$outline xMax]] [um [$outline yMax]]]
}

# Each channel as {name direction x0 y0 x1 y1 mouths}, a mouth as {side position}
set channels {}
foreach lower [array names ::box] {
  foreach upper [array names ::box] {
    lassign $::box($lower) lx0 ly0 lx1 ly1
    lassign $::box($upper) ux0 uy0 ux1 uy1
    set x0 [expr {max($lx0, $ux0)}]
    set x1 [expr {min($lx1, $ux1)}]
    if {$x1 > $x0 && $uy0 >= $ly1 && $uy0 - $ly1 <= $channel_reach
        && [clear_between [list $lower $upper] $x0 $ly1 $x1 $uy0]} {
      lappend channels [list "$lower-$upper" horizontal $x0 $ly1 $x1 $uy0 [list west $x0 east $x1]]
    }
    set y0 [expr {max($ly0, $uy0)}]
    set y1 [expr {min($ly1, $uy1)}]
    if {$y1 > $y0 && $ux0 >= $lx1 && $ux0 - $lx1 <= $channel_reach
        && [clear_between [list $lower $upper] $lx1 $y0 $ux0 $y1]} {
      lappend channels [list "$lower|$upper" vertical $lx1 $y0 $ux0 $y1 [list south $y0 north $y1]]
    }
  }
}

# The channels beside a memory, as the base report takes them: along the memory's whole
# width, up to the nearest memory above or below it, with mouths at its own ends
foreach label [array names ::box] {
  lassign $::box($label) x0 y0 x1 y1
  set below {}
  set above {}
  foreach other [array names ::box] {
    lassign $::box($other) ox0 oy0 ox1 oy1
    if {$other == $label || $ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    if {$oy1 <= $y0 && $y0 - $oy1 <= $channel_reach && ($below == {} || $oy1 > $below)} {
      set below $oy1
    }
    if {$oy0 >= $y1 && $oy0 - $y1 <= $channel_reach && ($above == {} || $oy0 < $above)} {
      set above $oy0
    }
  }
  if {$below != {}} {
    lappend channels [list "$label.below" horizontal $x0 $below $x1 $y0 [list west $x0 east $x1]]
  }
  if {$above != {}} {
    lappend channels [list "$label.above" horizontal $x0 $y1 $x1 $above [list west $x0 east $x1]]
  }
}

proc tracks_between {layer low high direction} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set origins [expr {$direction == "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  set count 0
  foreach origin $origins {
    if {$origin >= [dbu $low] && $origin <= [dbu $high]} {
      incr count
    }
  }
  return $count
}

# Demand at a mouth is the number of guides in the channel's direction that cross it.
set demand [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set rect [$guide getBox]
    set guide_box [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    lassign $guide_box gx0 gy0 gx1 gy1
    foreach channel $channels {
      lassign $channel name direction x0 y0 x1 y1 mouths
      if {$layer ni $layers($direction) || ![overlaps $guide_box $x0 $y0 $x1 $y1]} {
        continue
      }
      foreach {side position} $mouths {
        if {($direction == "horizontal" && $gx0 < $position && $gx1 > $position)
            || ($direction == "vertical" && $gy0 < $position && $gy1 > $position)} {
          dict incr demand "$name $side [$layer getName]"
        }
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_place_channels.txt w]
puts $report [format "%-8s %-5s %6s %-5s %7s %9s %6s" channel mouth width layer demand capacity usage]
foreach channel [lsort -index 0 $channels] {
  lassign $channel name direction x0 y0 x1 y1 mouths
  set width [expr {$direction == "horizontal" ? $y1 - $y0 : $x1 - $x0}]
  foreach {side position} $mouths {
    if {($direction == "horizontal" && ($position <= $core_x0 + 1 || $position >= $core_x1 - 1))
        || ($direction == "vertical" && ($position <= $core_y0 + 1 || $position >= $core_y1 - 1))} {
      continue
    }
    set total_demand 0
    set total_capacity 0
    foreach layer $layers($direction) {
      set key "$name $side [$layer getName]"
      set used [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
      if {$direction == "horizontal"} {
        set capacity [expr {int([tracks_between $layer $y0 $y1 $direction] * (1 - $adjustment))}]
      } else {
        set capacity [expr {int([tracks_between $layer $x0 $x1 $direction] * (1 - $adjustment))}]
      }
      incr total_demand $used
      incr total_capacity $capacity
      puts $report [format "%-8s %-5s %6.2f %-5s %7d %9d %5.1f%%" $name $side $width [$layer getName] $used $capacity \
        [expr {100.0 * $used / max(1, $capacity)}]]
    }
    set usage [expr {100.0 * $total_demand / max(1, $total_capacity)}]
    puts $report [format "%-8s %-5s %6.2f %-5s %7d %9d %5.1f%%" $name $side $width all $total_demand $total_capacity $usage]
    utl::info FLW 960 [format "Channel %s (%.2f um), %s mouth: %d of %d tracks, %.1f %%" \
      $name $width $side $total_demand $total_capacity $usage]
  }
}
close $report
