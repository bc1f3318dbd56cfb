source [file join $::env(PROJECT_FLOW) memories.tcl]

# COLUMNS
# Stacks are listed bottom to top. A pair of line buffers stands against the south and north
# edges with their port-0 pins facing the space between them. In the stack of R4, V and S,
# V's two data edges each share a channel with the pins of the memory next to it. The logic
# band stands upright between the second and third columns.
set columns {
  {D0 D1}
  {R0 R1}
  band
  {R2 R3}
  {R4 V S}
}

# WIDTHS
set memory_width 0.0
set gap_count -1
foreach column $columns {
  if {$column == "band"} {
    continue
  }
  set widest 0.0
  foreach label $column {
    set widest [expr {max($widest, [lindex [footprint [dict get $memories $label]] 0])}]
  }
  set column_width($column) $widest
  set memory_width [expr {$memory_width + $widest}]
  incr gap_count
}
# Two columns beside the band need no gap between them
incr gap_count -1
set needed [expr {$memory_width + $::env(V_EAST_CLEARANCE) + $gap_count * $::env(ROW_GAP_MIN) + $::env(LOGIC_BAND_MIN)}]
utl::info FLW 992 [format "columns: %.2f um of memories, %d gaps of %s um, V's clearance %s um, a band of %s um: %.2f um" \
  $memory_width $gap_count $::env(ROW_GAP_MIN) $::env(V_EAST_CLEARANCE) $::env(LOGIC_BAND_MIN) $needed]
if {$needed > $core_width} {
  utl::error FLW 993 [format "The columns need %.2f um of core width and the core is %.2f um; the memories alone take %.2f um." \
    $needed $core_width $memory_width]
}

# HEIGHTS
# Each shared channel of the three-memory stack gets an equal share of what is left.
set stack [lindex $columns end]
set stacked 0.0
foreach label $stack {
  set stacked [expr {$stacked + [lindex [footprint [dict get $memories $label]] 1]}]
}
set shared_channel [expr {($core_height - $stacked) / ([llength $stack] - 1)}]
utl::info FLW 994 [format "stack %s: %.2f um of memories, channels of %.2f um" $stack $stacked $shared_channel]
if {$shared_channel < $::env(CHANNEL_MIN)} {
  utl::error FLW 995 [format "The channels of stack %s are %.2f um, under %s um." $stack $shared_channel $::env(CHANNEL_MIN)]
}

# PLACEMENT
# Columns west of the band go from the west edge and those east of it from V's clearance,
# with the least gap between neighbours, so that the band takes what is left.
proc place_column {memories column x shared_channel} {
  if {[llength $column] == 2} {
    lassign $column bottom top
    set inst [dict get $memories $bottom]
    place_memory $inst $x [lift_to_grid $::core_y0 [lindex [footprint $inst] 1]] MX
    set inst [dict get $memories $top]
    place_memory $inst $x [drop_to_grid $::core_y1 [lindex [footprint $inst] 1]] R0
    return
  }
  # Bottom and top memories against the core edges, the middle one where its channels balance
  lassign $column bottom middle top
  set inst [dict get $memories $bottom]
  place_memory $inst $x [lift_to_grid $::core_y0 [lindex [footprint $inst] 1]] MX
  set inst [dict get $memories $top]
  place_memory $inst $x [drop_to_grid $::core_y1 [lindex [footprint $inst] 1]] R0
  set low [lindex $::box($bottom) 3]
  set high [lindex $::box($top) 1]
  set inst [dict get $memories $middle]
  set height [lindex [footprint $inst] 1]
  set best {}
  for {set y [lift_to_grid $low $height]} {$y + $height <= $high} {set y [expr {$y + $::grid_pitch}]} {
    set balance [expr {abs(($y - $low) - ($high - $y - $height))}]
    if {$best == {} || $balance < $best_balance} {
      set best $y
      set best_balance $balance
    }
  }
  place_memory $inst $x $best R0
  set below [expr {$best - $low}]
  set above [expr {$high - $best - $height}]
  utl::info FLW 997 [format "channels beside %s: %.2f um below, %.2f um above" $middle $below $above]
  if {min($below, $above) < $::env(CHANNEL_MIN)} {
    utl::warn FLW 998 [format "The grid leaves a channel beside %s of %.2f um, under %s um." \
      $middle [expr {min($below, $above)}] $::env(CHANNEL_MIN)]
  }
}

set band [lsearch -exact $columns band]
set x $core_x0
foreach column [lrange $columns 0 [expr {$band - 1}]] {
  place_column $memories $column $x $shared_channel
  set x [expr {$x + $column_width($column) + $::env(ROW_GAP_MIN)}]
}
set band_x0 [expr {$x - $::env(ROW_GAP_MIN)}]
set x [expr {$core_x1 - $::env(V_EAST_CLEARANCE)}]
foreach column [lreverse [lrange $columns [expr {$band + 1}] end]] {
  set x [expr {$x - $column_width($column)}]
  place_column $memories $column $x $shared_channel
  set x [expr {$x - $::env(ROW_GAP_MIN)}]
}
set band_x1 [expr {$x + $::env(ROW_GAP_MIN)}]
utl::info FLW 996 [format "logic band from %.2f to %.2f um, %.2f um wide" $band_x0 $band_x1 [expr {$band_x1 - $band_x0}]]

# PINS
# DMA ports on the west edge between the first pair, encoder outputs on the east edge at
# the stack's upper channel, ring and test ports in the band's ends.
place_dma_pins [expr {[lindex $::box(D0) 3] + $keepout}] [expr {[lindex $::box(D1) 1] - $keepout}]
spread_pins [ports_matching {enc_out_*}] east [expr {[lindex $::box(V) 3] + $keepout}] [expr {[lindex $::box(S) 1] - $keepout}]
place_ring_pins [list [list $band_x0 $band_x1]]
place_test_pins $band_x0 $band_x1
check_all_pins_placed
