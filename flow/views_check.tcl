set_thread_count $::env(VIEWS_THREADS)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set corners $::env(VIEWS_CORNERS)

# PARASITICS
# Each corner's file on the final netlist, linked with the slow cells
foreach lef [list $::env(VIEWS_TECH_LEF) {*}$::env(VIEWS_CELL_LEFS)] {
  read_lef $lef
}
foreach liberty [list [lindex $::env(VIEWS_CELL_LIBS) 0] {*}$::env(VIEWS_MEMORY_LIBS)] {
  read_liberty $liberty
}
read_verilog $::env(VIEWS_NETLIST)
link_design ivtc

# The netlist leaves out physical-only cells, such as the antenna diodes, whose pins the
# parasitics still list
suppress_message STA 1648
suppress_message STA 1650

foreach corner $corners spef $::env(VIEWS_SPEF) {
  if {[catch {read_spef -name $corner $spef} message]} {
    fail "parasitics: $spef does not load ($message)"
    continue
  }
  with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitics: no annotation report for $spef"
    continue
  }

  # Only drivers of nets without loads, such as spare cells' outputs, may lack parasitics
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "parasitics: no pin $name in the netlist"
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr loaded
      if {$loaded <= 5} { puts "  no parasitics on [get_full_name $net], driven by $name" }
    }
  }
  puts "$corner: $unannotated drivers without parasitics, $loaded of them with loads, $partial partly annotated"
  if {$loaded || $partial} { fail "parasitics: $spef misses $loaded loaded nets and $partial partly" }
}

# OUTLINE
set def [open $::env(VIEWS_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height]} break
}
close $def

read_lef $::env(VIEWS_ABSTRACT)
set master [[ord::get_db] findMaster ivtc]
set width [$master getWidth]
set height [$master getHeight]
puts "abstract [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, layout [expr {$die_width / 1000.0}] x [expr {$die_height / 1000.0}] um"
if {$width != $die_width || $height != $die_height} {
  fail "outline: the abstract's size differs from the layout's die"
}

# PINS
set edge_ports {
  west  met3 {det_in_* rec_in_* cmd_out_*}
  east  met3 {enc_out_*}
  north met2 {ring_in_* ring_out_* ring_clk ring_rst_n}
  south met2 {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set signal_pins {}
set edge_count [dict create west 0 east 0 north 0 south 0]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins $name
  set expected ""
  foreach {edge layer patterns} $edge_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected [list $edge $layer] }
    }
  }
  if {$expected eq ""} {
    fail "pins: $name belongs to no edge"
    continue
  }
  lassign $expected edge layer
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set found [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                             south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
      if {![dict get $found $edge]} { fail "pins: $name is not on the $edge edge" }
      if {[[$box getTechLayer] getName] ne $layer} { fail "pins: $name is on [[$box getTechLayer] getName], not $layer" }
    }
  }
  dict incr edge_count $edge
}
puts "signal pins by edge: $edge_count"

# SUPPLIES
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fail "supply: no $type pin $supply"
    continue
  }
  set layers {}
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      incr count
    }
  }
  puts "$supply: $count shapes, by layer $layers"
  if {[dict keys $layers] ne "met4"} { fail "supply: $supply has shapes off met4" }
}

# MET5
# met5 and its vias are the chip's, so the abstract must neither block nor use them
set upper 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] in {via4 met5}} { incr upper }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in {via4 met5}} { incr upper }
    }
  }
}
puts "shapes on via4 or met5: $upper"
if {$upper} { fail "met5: the abstract has $upper shapes on via4 or met5" }

# TIMING MODELS
# The first entry of every clock-to-output table, by pin, clock and edge, for each corner
set libraries {}
foreach corner $corners timing $::env(VIEWS_TIMING) {
  read_liberty $timing
  foreach cell [get_lib_cells -quiet */ivtc] {
    set library [get_name [$cell liberty_library]]
    if {$library ni $libraries} break
  }
  lappend libraries $library
  if {$library ne "ivtc_$corner"} { fail "timing: the $corner view holds library $library" }
  set model_pins {}
  foreach port [get_lib_pins $library/ivtc/*] {
    if {![$port is_bus]} { lappend model_pins [get_name $port] }
  }
  if {[lsort $model_pins] ne [lsort $signal_pins]} { fail "pins: the $corner model and the abstract differ" }

  set file [open $timing]
  set pin ""
  set clock ""
  set table ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} { set clock "" }
    regexp {related_pin : "?([^";]+)} $line -> clock
    if {[regexp {timing_type : (\S+);} $line -> type] && $type ne "rising_edge"} { set clock "" }
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} continue
    if {$table ne "" && $clock ne "" && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
      dict set clock_to_output $corner [list $pin $clock $table] $value
    }
    set table ""
  }
  close $file
}

set slow [lindex $corners 0]
set arcs [dict keys [dict get $clock_to_output $slow]]
puts "clock-to-output arcs: [llength $arcs]"
set ratios {}
foreach arc $arcs {
  set values [lmap corner $corners { expr {[dict exists $clock_to_output $corner $arc] ? [dict get $clock_to_output $corner $arc] : "none"} }]
  lassign $arc pin clock table
  set label "$pin from $clock ($table)"
  if {"none" in $values} {
    fail "clock to output: $label is missing at some corner ($values)"
    continue
  }
  if {!([lindex $values 0] > [lindex $values 1] && [lindex $values 1] > [lindex $values 2])} {
    fail "clock to output: $label is not faster from [join $corners { to }] ($values ns)"
  }
  lappend ratios [list [expr {[lindex $values 2] / [lindex $values 0]}] $label $values]
}
if {[llength $ratios]} {
  set ratios [lsort -real -index 0 $ratios]
  puts "fast over slow: least [format %.3f [lindex $ratios 0 0]], [lindex $ratios 0 1] at [lindex $ratios 0 2] ns"
  puts "fast over slow: most [format %.3f [lindex $ratios end 0]], [lindex $ratios end 1] at [lindex $ratios end 2] ns"
} else {
  fail "clock to output: no arcs"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}] with $failures faults"
exit [expr {$failures ? 1 : 0}]
