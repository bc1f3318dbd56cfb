# The layout tool sources this inside a procedure, so what the procedures share is global.
set block [ord::get_db_block]
set ::keepout $::env(MACRO_KEEPOUT)
set keepout $::keepout

# Memory top edges 0.8 um above a line of the 6.9 um global-route grid routed clean
set ::grid_pitch 6.9
set ::grid_lift 0.8

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MEMORIES
# Found by instance path, as in the base floorplan script
set memory_patterns {
  D0 {u_det[./]u_line0[./]}
  D1 {u_det[./]u_line1[./]}
  S  {u_acc[./]}
  V  {u_dec[./]}
  R0 {u_rpath[./]u_line0[./]}
  R1 {u_rpath[./]u_line1[./]}
  R2 {u_rpath[./]u_line2[./]}
  R3 {u_rpath[./]u_line3[./]}
  R4 {u_rpath[./]u_line4[./]}
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set found 0
  foreach {label pattern} $memory_patterns {
    if {[regexp "^$pattern" [$inst getName]]} {
      if {[dict exists $memories $label]} {
        utl::error FLW 901 "Memories [[dict get $memories $label] getName] and [$inst getName] both match $label."
      }
      dict set memories $label $inst
      set ::label_of([$inst getName]) $label
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 902 "Memory [$inst getName] belongs to no floorplan slot."
  }
}
foreach {label pattern} $memory_patterns {
  if {![dict exists $memories $label]} {
    utl::error FLW 903 "No memory matches $label ($pattern)."
  }
}

# OUTLINE
set core [$block getCoreArea]
set ::core_x0 [um [$core xMin]]
set ::core_y0 [um [$core yMin]]
set ::core_x1 [um [$core xMax]]
set ::core_y1 [um [$core yMax]]
set core_x0 $::core_x0
set core_y0 $::core_y0
set core_x1 $::core_x1
set core_y1 $::core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
utl::info FLW 981 [format "core %.2f x %.2f um" $core_width $core_height]

# Footprint of a memory as {width height}, in the given orientation
proc footprint {inst {orient R0}} {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Lowest y at or above y_min that puts the top edge grid_lift above a grid line
proc lift_to_grid {y_min height} {
  set top [expr {$y_min + $height}]
  set step [expr {fmod($::grid_lift - fmod($top, $::grid_pitch) + 2 * $::grid_pitch, $::grid_pitch)}]
  return [expr {round(($y_min + $step) * 200) / 200.0}]
}

# Highest y at or below y_max - height with the same rule
proc drop_to_grid {y_max height} {
  set step [expr {fmod(fmod($y_max, $::grid_pitch) - $::grid_lift + 2 * $::grid_pitch, $::grid_pitch)}]
  return [expr {round(($y_max - $height - $step) * 200) / 200.0}]
}

proc place_memory {inst x y orient} {
  set x [expr {round($x * 200) / 200.0}]
  set y [expr {round($y * 200) / 200.0}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set ::box($::label_of([$inst getName])) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  utl::info FLW 910 [format "%-3s %-32s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" \
    $::label_of([$inst getName]) [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Edge of the instance's box that a pin lies on: west, east, south or north
proc pin_edge {inst pin} {
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
    south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Soft keeps only global placement out; hard keeps every placement step out
proc channel_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$::env(CHANNEL_BLOCKAGE) == "soft"} {
    $blockage setSoft
  }
}

# PINS
proc track_grid {layer_name direction} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction == "x"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set first [um [lindex $origins 0]]
  set pitch [expr {[um [lindex $origins 1]] - $first}]
  return [list $first $pitch]
}

proc on_track {value track} {
  lassign $track first pitch
  return [expr {$first + round(($value - $first) / $pitch) * $pitch}]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports -quiet $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Spread names evenly over [low, high] along one edge, at least min_tracks tracks apart
proc spread_pins {names edge low high {min_tracks 2}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  if {$edge == "west" || $edge == "east"} {
    set layer $::env(PIN_LAYER_EW)
    set track [track_grid $layer y]
    set size {1.2 0.3}
    set fixed [expr {$edge == "west" ? [um [$die xMin]] : [um [$die xMax]]}]
  } else {
    set layer $::env(PIN_LAYER_NS)
    set track [track_grid $layer x]
    set size {0.28 1.2}
    set fixed [expr {$edge == "south" ? [um [$die yMin]] : [um [$die yMax]]}]
  }
  set step [expr {($high - $low) / $count}]
  if {$step < $min_tracks * [lindex $track 1]} {
    utl::error FLW 905 [format "%d pins do not fit on the %s edge between %.2f and %.2f um." $count $edge $low $high]
  }
  set index 0
  foreach name $names {
    set along [on_track [expr {$low + ($index + 0.5) * $step}] $track]
    if {$edge == "west" || $edge == "east"} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size $size -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size $size -force_to_die_boundary
    }
    incr index
  }
}

# Gaps of a row, west to east, as {x0 x1}
proc row_gaps {labels} {
  set gaps {}
  foreach left [lrange $labels 0 end-1] right [lrange $labels 1 end] {
    lappend gaps [list [lindex $::box($left) 2] [lindex $::box($right) 0]]
  }
  return $gaps
}

proc nearest_to_middle {gaps} {
  set middle [expr {($::core_x0 + $::core_x1) / 2}]
  set best {}
  foreach gap $gaps {
    set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $middle)}]
    if {$best == {} || $distance < $best_distance} {
      set best $gap
      set best_distance $distance
    }
  }
  return $best
}

# DMA ports on one stretch of the west edge: detection above, commands, reconstruction below
proc place_dma_pins {low high} {
  set dma [list [ports_matching {det_in_*}] [ports_matching {cmd_out_*}] [ports_matching {rec_in_*}]]
  set share [expr {($high - $low) / [llength [concat {*}$dma]]}]
  set top $high
  foreach group $dma {
    set bottom [expr {$top - [llength $group] * $share}]
    spread_pins [lreverse $group] west $bottom $top
    set top $bottom
  }
}

# Ring ports and ring_clk in the north gap nearest the middle, two tracks a pin, or down to
# one and a half where the gap is narrower. Where even that does not fit, the outputs go to
# the next nearest gap.
proc place_ring_pins {gaps} {
  set inputs [concat [ports_matching {ring_in_*}] [ports_matching {ring_clk ring_rst_n}]]
  set outputs [ports_matching {ring_out_*}]
  set pitch [lindex [track_grid $::env(PIN_LAYER_NS) x] 1]
  lassign [nearest_to_middle $gaps] x0 x1
  set count [expr {[llength $inputs] + [llength $outputs]}]
  foreach tracks {2 1.5} {
    if {$x1 - $x0 - 2 * $::keepout >= $tracks * $pitch * $count} {
      spread_pins [concat $inputs $outputs] north [expr {$x0 + $::keepout}] [expr {$x1 - $::keepout}] $tracks
      return
    }
  }
  set needed [expr {1.5 * $pitch * $count}]
  utl::warn FLW 991 [format "Ring pins need %.2f um and the middle north gap gives %.2f; the outputs take the next gap." \
    $needed [expr {$x1 - $x0 - 2 * $::keepout}]]
  spread_pins $inputs north [expr {$x0 + $::keepout}] [expr {$x1 - $::keepout}]
  set index [lsearch -exact $gaps [list $x0 $x1]]
  lassign [nearest_to_middle [lreplace $gaps $index $index]] x0 x1
  spread_pins $outputs north [expr {$x0 + $::keepout}] [expr {$x1 - $::keepout}]
}

# Test and clock ports in the south gap nearest the middle

proc place_test_pins {x0 x1} {
  set test [concat [ports_matching {scan_in*}] [ports_matching {scan_en test_mode core_clk core_rst_n}] \
    [ports_matching {scan_out*}]]
  spread_pins $test south [expr {$x0 + $::keepout}] [expr {$x1 - $::keepout}]
}

proc check_all_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
      utl::error FLW 906 "Port [$bterm getName] has no place in the floorplan."
    }
  }
}
