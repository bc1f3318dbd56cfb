# SLEW REPAIR ON THE ROUTED LAYOUT
# The flow repairs slews against the global route's wires. Where the detailed router then takes a
# net round congestion, its wire can grow to several times its length (a memory output's read
# data net in the 100 MHz grade's first route: 231 um apart, 0.28 pF of wire, 1.06 ns at the
# flop). This stage extracts the routed wires with the kit's worst-case rules, repairs every
# driver whose slew or capacitance comes within SLEW_ECO_MARGIN percent of its limit, places the
# new buffers with every other cell locked, and reroutes only the nets whose pins changed.
source $::env(PROJECT_FLOW)/respin/eco_steps.tcl
set_thread_count $::env(NUM_CORES)
foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::eco_block $block
eco_routing_setup

# The timer takes the extracted wires from a parasitics file
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(SLEW_ECO_RULES)
  write_spef $::env(REPORTS_DIR)/$name.spef
  read_spef $::env(REPORTS_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 $::env(SLEW_ECO_RULES)
eco_extract slew_eco_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)

set report [open $::env(ECO_REPORT) w]
proc eco_note {text} {
  puts $::report $text
  puts "SLEW-ECO $text"
}
eco_note "before: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations; worst slew slack [format %.3f [sta::max_slew_check_slack]] ns"

# Cells and nets before the repair
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [$inst getMaster]
}
set before_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set before_nets [$net getName] [lsort $pins]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_ECO_MARGIN) -cap_margin $::env(SLEW_ECO_MARGIN) -verbose

# New cells are placed among locked ones
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] != [$inst getMaster]} {
    incr moved
  }
}

# Every net whose pins changed loses its wires and is routed again
set touched 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [lsort $pins]} {
    dict set ::eco_touched $name $net
    incr touched
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      dict set ::eco_touched [$net getName] $net
    }
  }
}
eco_note "repair: [llength $added] cells added, $moved resized, [dict size $::eco_touched] nets rerouted"
foreach inst $added {
  eco_note "added [$inst getName] [[$inst getMaster] getName]"
}
eco_reroute $::env(REPORTS_DIR)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The result, extracted again
eco_extract slew_eco_after
eco_note "after: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations; worst slew slack [format %.3f [sta::max_slew_check_slack]] ns"
close $report
write_db $::env(ECO_OUTPUT)
