# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# TRUNK RULE
# Clock nets that drive only tree cells and clock gates get double width and spacing on the
# upper layers, down to the column drivers' nets; nets from taps, pads, clock gates and leaves
# keep the default rule, since the wider wire's capacitance toggles every cycle there.
create_ndr -name clock_trunk -width "$::env(CLOCK_TRUNK_LAYERS) *2" -spacing "$::env(CLOCK_TRUNK_LAYERS) *2"
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $::env(CLOCK_TRUNK_END) \
        "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"]} {
      set trunk 0
      break
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|sdlclkp|dlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 970 "Clock trunk rule on $trunk_nets nets"

# PORT BUFFERS
# A scan chain can end on a flop that drives its output port directly; every output gets a
# buffer of its own, kept through repair.
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] != "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {__(buf|clkbuf|bufbuf|inv|clkinv|bufinv|conb)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 \
        -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
      utl::info FLW 971 "Buffer [get_full_name $buffer] put before port [$port getName]"
    }
  }
}

# MEMORY INPUT BUFFERS
# The memories' inputs are bare gates on met4 pins. The open antenna check credits no diode or
# driver there, so a long met4 wire on such a net fails however it is cured. A buffer beside
# each pin keeps that wire short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {($::env(MACRO_KEEPOUT) + 2.0) * $dbu}]
set memory_buffers 0

# Rows are cut under memories and hard blockages, so the nearest row point is a legal place
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc nearest_row_point {row_boxes x y} {
  set best {}
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == {} || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] != "INPUT"
        || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set edges [list \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $offset}]] \
      [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $offset}]] \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset}] $y] \
      [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $offset}] $y]]
    lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] place_x place_y
    lassign [nearest_row_point $row_boxes $place_x $place_y] place_x place_y
    set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list [expr {$place_x / $dbu}] [expr {$place_y / $dbu}]] \
      -buffer_name memory_input -net_name memory_input]
    set_dont_touch $buffer
    incr memory_buffers
  }
}
utl::info FLW 972 "Buffered $memory_buffers memory inputs"

# MEMORY OUTPUT BUFFERS
# The memories' outputs drive at most 27.56 fF, which a wire through a channel or up V's west
# channel exceeds after routing. A buffer beside each output pin drives the wire instead.
set output_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] != "OUTPUT"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set edges [list \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $offset}]] \
      [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $offset}]] \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset}] $y] \
      [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $offset}] $y]]
    lassign [lindex [lsort -real -stride 2 -index 0 $edges] 1] place_x place_y
    lassign [nearest_row_point $row_boxes $place_x $place_y] place_x place_y
    set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [expr {$place_x / $dbu}] [expr {$place_y / $dbu}]] \
      -buffer_name memory_output -net_name memory_output]
    set_dont_touch $buffer
    incr output_buffers
  }
}
utl::info FLW 973 "Buffered $output_buffers memory outputs"

# The core clock's tree cells and every clock gate keep their sizes and places through repair
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_* [$inst getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 974 "$kept clock tree cells and gates kept through repair"

# TEST PINS
# scan_en and test_mode are built anew from their loads, now that the clock gates' copies stand,
# and kept through every later repair.
source $::env(PROJECT_FLOW)/test_net_report.tcl
set census [test_net_census]
source $::env(PROJECT_FLOW)/test_nets.tcl
test_net_repair_report "test pins' trees" $census
test_net_slew_report "test pins' trees" placement

# REPAIR
set census [test_net_census]
repair_design -slew_margin $::env(SLEW_MARGIN)
test_net_repair_report "repair after the tree" $census
estimate_parasitics -placement
set census [test_net_census]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint
test_net_repair_report "timing repair after the tree" $census
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set census [test_net_census]
source $::env(PROJECT_FLOW)/hooks/shift_mode.tcl
test_net_repair_report "shift mode's hold repair" $census
test_net_slew_report "after the tree" placement

# REPORTS
report_clock_skew -digits 3
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
