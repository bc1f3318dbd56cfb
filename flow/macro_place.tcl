set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set keepout $::env(MACRO_KEEPOUT)

# Memory top edges 0.8 um above a line of the 6.9 um global-route grid routed clean
set grid_pitch 6.9
set grid_lift 0.8

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MEMORIES
# Found by master and instance path, so that either hierarchy separator works.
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

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Lowest y at or above y_min that puts the top edge grid_lift above a grid line
proc lift_to_grid {y_min height pitch lift} {
  set top [expr {$y_min + $height}]
  set step [expr {fmod($lift - fmod($top, $pitch) + 2 * $pitch, $pitch)}]
  return [expr {round(($y_min + $step) * 200) / 200.0}]
}

# Highest y at or below y_max - height with the same rule
proc drop_to_grid {y_max height pitch lift} {
  set step [expr {fmod(fmod($y_max, $pitch) - $lift + 2 * $pitch, $pitch)}]
  return [expr {round(($y_max - $height - $step) * 200) / 200.0}]
}

proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 910 [format "%-3s %-32s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" \
    $::label_of([$inst getName]) [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
set core [$block getCoreArea]
set ::core_x0 [um [$core xMin]]
set core_x0 $::core_x0
set core_y0 [um [$core yMin]]
set ::core_x1 [um [$core xMax]]
set core_x1 $::core_x1
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
foreach {label inst} $memories {
  set ::label_of([$inst getName]) $label
}

# SOUTH AND NORTH ROWS
# Rows stand flush with both ends and share the rest as equal gaps. Against the long edges
# each top edge is lined up with the grid, which leaves less than a row to the core edge.
# Port 0 (south and west edges in the LEF) faces the band, and the west-end memory is
# mirrored so that its west-edge pins face the first gap and not the die edge.
set rows {
  south {D0 D1 S R4}
  north {R0 R1 R2 R3}
}
foreach {side labels} $rows {
  set total 0.0
  foreach label $labels {
    set total [expr {$total + [width_of [dict get $memories $label]]}]
  }
  set gap [expr {($core_width - $total) / ([llength $labels] - 1)}]
  set row_gap($side) $gap
  utl::info FLW 911 [format "%s row: %.2f um of memories, gaps of %.2f um" $side $total $gap]
  set x $core_x0
  foreach label $labels {
    set inst [dict get $memories $label]
    set width [width_of $inst]
    set height [height_of $inst]
    if {$label == [lindex $labels end]} {
      set x [expr {$core_x1 - $width}]
    }
    set x [expr {round($x * 200) / 200.0}]
    if {$side == "south"} {
      set y [lift_to_grid $core_y0 $height $grid_pitch $grid_lift]
      set orient [expr {$label == [lindex $labels 0] ? "R180" : "MX"}]
    } else {
      set y [drop_to_grid $core_y1 $height $grid_pitch $grid_lift]
      set orient [expr {$label == [lindex $labels 0] ? "MY" : "R0"}]
    }
    place_memory $inst $x $y $orient
    set ::box($label) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set x [expr {$x + $width + $gap}]
  }
}

# V AT THE EAST END OF THE BAND
# Its port-1 control pins are on its east edge, so it stands back from the core edge.
set survivors [dict get $memories V]
set v_width [width_of $survivors]
set v_height [height_of $survivors]
set band_y0 [lindex $::box(R4) 3]
set band_y1 [lindex $::box(R3) 1]
set v_x [expr {round(($core_x1 - $::env(V_EAST_CLEARANCE) - $v_width) * 200) / 200.0}]
set v_y {}
for {set y [lift_to_grid $band_y0 $v_height $grid_pitch $grid_lift]} {$y + $v_height <= $band_y1} {set y [expr {$y + $grid_pitch}]} {
  set balance [expr {abs(($y - $band_y0) - ($band_y1 - $y - $v_height))}]
  if {$v_y == {} || $balance < $best_balance} {
    set v_y $y
    set best_balance $balance
  }
}
place_memory $survivors $v_x $v_y R0
set ::box(V) [list $v_x $v_y [expr {$v_x + $v_width}] [expr {$v_y + $v_height}]]
set channel_low [expr {$v_y - $band_y0}]
set channel_high [expr {$band_y1 - $v_y - $v_height}]
utl::info FLW 912 [format "channels beside V: %.2f um below, %.2f um above" $channel_low $channel_high]
foreach channel [list $channel_low $channel_high] {
  if {$channel < $::env(CHANNEL_MIN) || $channel > $::env(CHANNEL_MAX)} {
    utl::error FLW 904 [format "A channel beside V is %.2f um, outside %s to %s um; change the outline." \
      $channel $::env(CHANNEL_MIN) $::env(CHANNEL_MAX)]
  }
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of V's channels and the strip east of it,
# which carry only V's buses, R3's and R4's pins and the encoder outputs.
set mouth [expr {max($channel_low, $channel_high)}]
set channel_boxes [list \
  [list [expr {$v_x - $mouth}] $band_y0 $core_x1 $v_y] \
  [list [expr {$v_x - $mouth}] [lindex $::box(V) 3] $core_x1 $band_y1] \
  [list [lindex $::box(V) 2] $v_y $core_x1 [lindex $::box(V) 3]]]
foreach channel $channel_boxes {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# PINS
# Every pin is placed here, on a track, from the memory boxes above.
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

# Spread names evenly over [low, high] along one edge
proc spread_pins {names edge low high} {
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
  if {$step < 2 * [lindex $track 1]} {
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

# DMA ports on the west edge of the band: detection above, commands, reconstruction below
set west_low [expr {[lindex $::box(D0) 3] + $keepout}]
set west_high [expr {[lindex $::box(R0) 1] - $keepout}]
set dma [list [ports_matching {det_in_*}] [ports_matching {cmd_out_*}] [ports_matching {rec_in_*}]]
set dma_count [llength [concat {*}$dma]]
set share [expr {($west_high - $west_low) / $dma_count}]
set top $west_high
foreach group $dma {
  set bottom [expr {$top - [llength $group] * $share}]
  spread_pins [lreverse $group] west $bottom $top
  set top $bottom
}

# Encoder outputs at the east mouths of V's channels
set encoder [ports_matching {enc_out_*}]
set half [expr {([llength $encoder] + 1) / 2}]
spread_pins [lrange $encoder 0 [expr {$half - 1}]] east \
  [expr {[lindex $::box(V) 3] + $keepout}] [expr {$band_y1 - $keepout}]
spread_pins [lrange $encoder $half end] east \
  [expr {$band_y0 + $keepout}] [expr {$v_y - $keepout}]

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

# Ring ports and ring_clk in the north gap nearest the middle
lassign [nearest_to_middle [row_gaps [dict get $rows north]]] gap_x0 gap_x1
set ring [concat [ports_matching {ring_in_*}] [ports_matching {ring_clk ring_rst_n}] [ports_matching {ring_out_*}]]
spread_pins $ring north [expr {$gap_x0 + $keepout}] [expr {$gap_x1 - $keepout}]

# Core clock, reset and test ports in the south gap nearest the middle, clock in the centre
lassign [nearest_to_middle [row_gaps [dict get $rows south]]] gap_x0 gap_x1
set test [concat [ports_matching {scan_in*}] [ports_matching {scan_en test_mode core_clk core_rst_n}] \
  [ports_matching {scan_out*}]]
spread_pins $test south [expr {$gap_x0 + $keepout}] [expr {$gap_x1 - $keepout}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 906 "Port [$bterm getName] has no place in the floorplan."
  }
}
