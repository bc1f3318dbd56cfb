source [file join $::env(PROJECT_FLOW) memories.tcl]

# V ON ITS SIDE AT THE WEST END OF THE SOUTH ROW
# The shelf of band above V lies under the DMA pins, and the decoder keeps the band's whole
# height. Port-0 control faces the shelf, port-0 data faces east into the gap to D0, and port-1
# data faces west into a channel along the core's west edge.
set survivors [dict get $memories V]
set side_orient {}
foreach orient {R90 R270 MXR90 MYR90} {
  $survivors setOrient $orient
  if {[pin_edge $survivors $::env(V_NORTH_PIN)] == "north" && [pin_edge $survivors {dout0[0]}] == "east"} {
    set side_orient $orient
  }
}
if {$side_orient == {}} {
  utl::error FLW 982 "No orientation of V puts $::env(V_NORTH_PIN) on its north edge and dout0 on its east edge."
}
utl::info FLW 983 "V stands on its side in $side_orient at the west end, $::env(V_NORTH_PIN) to the north"

# SOUTH AND NORTH ROWS
# The south row starts after V's west channel; both rows share the rest as equal gaps.
set west_channel $::env(WEST_CHANNEL)
set rows {
  south {V D0 D1 R4}
  north {R0 R1 R2 R3}
}
foreach {side labels} $rows {
  set start [expr {$side == "south" ? $core_x0 + $west_channel : $core_x0}]
  set total 0.0
  foreach label $labels {
    set orient [expr {$label == "V" ? $side_orient : "R0"}]
    set total [expr {$total + [lindex [footprint [dict get $memories $label] $orient] 0]}]
  }
  set count [expr {[llength $labels] - 1}]
  set gap [expr {($core_x1 - $start - $total) / $count}]
  utl::info FLW 911 [format "%s row: %.2f um of memories from x %.2f, gaps of %.2f um" $side $total $start $gap]
  if {$gap < $::env(ROW_GAP_MIN)} {
    utl::error FLW 984 [format "The %s row leaves gaps of %.2f um, under %s um." $side $gap $::env(ROW_GAP_MIN)]
  }
  set x $start
  foreach label $labels {
    set inst [dict get $memories $label]
    if {$label == "V"} {
      set orient $side_orient
      lassign [footprint $inst $orient] width height
      set y [lift_to_grid [expr {$core_y0 + $::env(SIDE_CLEARANCE)}] $height]
    } elseif {$side == "south"} {
      set orient MX
      lassign [footprint $inst $orient] width height
      set y [lift_to_grid $core_y0 $height]
    } else {
      set orient [expr {$label == [lindex $labels 0] ? "MY" : "R0"}]
      lassign [footprint $inst $orient] width height
      set y [drop_to_grid $core_y1 $height]
    }
    if {$label == [lindex $labels end]} {
      set x [expr {$core_x1 - $width}]
    }
    place_memory $inst $x $y $orient
    set x [expr {$x + $width + $gap}]
  }
}
set v_top [lindex $::box(V) 3]
set band_y0 [lindex $::box(R4) 3]
set band_y1 [lindex $::box(R3) 1]
utl::info FLW 985 [format "band %.2f um high; above V %.2f um" [expr {$band_y1 - $band_y0}] [expr {$band_y1 - $v_top}]]

# S AT THE EAST END OF THE BAND
# Its port-0 pins face the pin channel; the back channel carries the pins of the row memory
# that faces it. Every height whose top edge keeps to the grid is tried in both orientations,
# and the widest pin channel wins.
set store [dict get $memories S]
lassign [footprint $store] s_width s_height
set s_x [expr {$core_x1 - $::env(STORE_EAST_CLEARANCE) - $s_width}]
set best {}
for {set y [lift_to_grid $band_y0 $s_height]} {$y + $s_height <= $band_y1} {set y [expr {$y + $grid_pitch}]} {
  set below [expr {$y - $band_y0}]
  set above [expr {$band_y1 - $y - $s_height}]
  foreach {orient pins back} [list R0 $below $above MX $above $below] {
    utl::info FLW 987 [format "S %-2s at y %.2f: pin channel %.2f um, back channel %.2f um" $orient $y $pins $back]
    if {$back >= $::env(BACK_CHANNEL_MIN) && ($best == {} || $pins > [lindex $best 2])} {
      set best [list $orient $y $pins $back]
    }
  }
}
if {$best == {}} {
  utl::error FLW 988 [format "S (%.2f um) leaves no back channel of %s um in a band of %.2f um." \
    $s_height $::env(BACK_CHANNEL_MIN) [expr {$band_y1 - $band_y0}]]
}
lassign $best s_orient s_y pin_channel back_channel
place_memory $store $s_x $s_y $s_orient
utl::info FLW 912 [format "channels beside S: pin channel %.2f um, back channel %.2f um" $pin_channel $back_channel]
if {$pin_channel < $::env(CHANNEL_MIN)} {
  utl::error FLW 904 [format "The pin channel beside S is %.2f um, under %s um; change the outline." \
    $pin_channel $::env(CHANNEL_MIN)]
}

# CHANNEL BLOCKAGES
# Blockages keep cells out of S's channels, the strip east of it and V's west channel.
lassign $::box(S) s_x0 s_y0 s_x1 s_y1
set mouth [expr {max($pin_channel, $back_channel)}]
# A hard blockage cuts the rows under it, so it starts east of any row gap that opens onto a
# channel: that gap's rails reach the rest of the grid through the channel's rows.
set hard_x0 [expr {$s_x0 - $mouth}]
foreach {side labels} $rows {
  foreach gap [row_gaps $labels] {
    lassign $gap gap_x0 gap_x1
    if {$gap_x0 < $s_x0 && $gap_x1 > $s_x0 - $mouth} {
      set hard_x0 [expr {max($hard_x0, $gap_x1)}]
    }
  }
}
if {$hard_x0 > $s_x0 - $mouth} {
  soft_blockage [expr {$s_x0 - $mouth}] $band_y0 $hard_x0 $s_y0
  soft_blockage [expr {$s_x0 - $mouth}] $s_y1 $hard_x0 $band_y1
}
channel_blockage $hard_x0 $band_y0 $core_x1 $s_y0
channel_blockage $hard_x0 $s_y1 $core_x1 $band_y1
if {$s_x1 < $core_x1} {
  channel_blockage $s_x1 $s_y0 $core_x1 $s_y1
}
channel_blockage $core_x0 $core_y0 [lindex $::box(V) 0] $v_top

# The pin channel keeps PIN_CHANNEL_ROWS rows beside each memory for the buffers and ties of its
# pins, and no row between them, so that the cells leave the middle's met1 to the wires along it
if {$::env(PIN_CHANNEL_ROWS) > 0} {
  set row_height 2.72
  lassign [expr {$s_orient == "R0" ? [list $band_y0 $s_y0] : [list $s_y1 $band_y1]}] low high
  set first [expr {$core_y0 + ceil(($low + $::env(ROW_KEEPOUT) - $core_y0) / $row_height) * $row_height}]
  set last [expr {$core_y0 + floor(($high - $::env(ROW_KEEPOUT) - $core_y0) / $row_height) * $row_height}]
  set clear_y0 [expr {$first + $::env(PIN_CHANNEL_ROWS) * $row_height + 0.01}]
  set clear_y1 [expr {$last - $::env(PIN_CHANNEL_ROWS) * $row_height - 0.01}]
  if {$clear_y1 > $clear_y0} {
    odb::dbBlockage_create $block [dbu $s_x0] [dbu $clear_y0] [dbu $core_x1] [dbu $clear_y1]
    utl::info FLW 914 [format "pin channel clear of rows from y %.2f to %.2f um" $clear_y0 $clear_y1]
  }
}

# Row gaps whose mouths open onto S's channels reach the band only through them, so cells
# placed there would crowd the channels; with GAP_BLOCKAGE they carry wires only. The blockage
# is soft, since cut rows would take the gap's straps, which the memories' supply joins use.
if {$::env(GAP_BLOCKAGE)} {
  foreach {side labels} $rows {
    foreach gap [row_gaps $labels] {
      lassign $gap gap_x0 gap_x1
      if {$gap_x1 > $s_x0 - $mouth} {
        if {$side == "south"} {
          soft_blockage $gap_x0 $core_y0 $gap_x1 $band_y0
        } else {
          soft_blockage $gap_x0 $band_y1 $gap_x1 $core_y1
        }
      }
    }
  }
}

# PINS
# The DMA ports take the west edge of the shelf above V.
place_dma_pins [expr {$v_top + $keepout}] [expr {[lindex $::box(R0) 1] - $keepout}]

# Encoder outputs on the band's east edge. With S against the east edge they take the end of
# its pin channel, at one and a half tracks a pin, and what does not fit there the end of the
# back channel, which must stay under 85 % of its tracks.
set encoder [ports_matching {enc_out_*}]
if {$s_x1 < $core_x1 - $keepout} {
  spread_pins $encoder east [expr {$band_y0 + $keepout}] [expr {$band_y1 - $keepout}]
} else {
  if {$s_orient == "R0"} {
    set pin_end [list [expr {$band_y0 + 2}] [expr {$s_y0 - 2}]]
    set back_end [list [expr {$s_y1 + 2}] [expr {$band_y1 - 2}]]
  } else {
    set pin_end [list [expr {$s_y1 + 2}] [expr {$band_y1 - 2}]]
    set back_end [list [expr {$band_y0 + 2}] [expr {$s_y0 - 2}]]
  }
  set pitch [lindex [track_grid $::env(PIN_LAYER_EW) y] 1]
  set fit [expr {int(([lindex $pin_end 1] - [lindex $pin_end 0]) / (1.5 * $pitch))}]
  set fit [expr {min($fit, [llength $encoder])}]
  spread_pins [lrange $encoder 0 [expr {$fit - 1}]] east {*}$pin_end 1.5
  if {$fit < [llength $encoder]} {
    spread_pins [lrange $encoder $fit end] east {*}$back_end 1.5
  }
  utl::info FLW 913 [format "encoder outputs: %d at the pin channel's end, %d at the back channel's" \
    $fit [expr {[llength $encoder] - $fit}]]
}

place_ring_pins [row_gaps [dict get $rows north]]

# The ring's logic gathers under its pins, and the config words that it hands to the core then
# crowd the mouth of that gap. With RING_GAP_BLOCKAGE the gap holds only the pins' wires.
if {$::env(RING_GAP_BLOCKAGE)} {
  lassign [nearest_to_middle [row_gaps [dict get $rows north]]] gap_x0 gap_x1
  soft_blockage $gap_x0 $band_y1 $gap_x1 $core_y1
}
place_test_pins {*}[nearest_to_middle [row_gaps [dict get $rows south]]]
check_all_pins_placed
