# SPLICE RULE
# A band trellis with both band flags set pays half the edit penalty. The launch stage's flag
# register selects between PENALTY and PENALTY >> 1 in front of the edit adder. Each spare is
# the free one of its kind nearest the logic that it joins.
source $::env(PROJECT_FLOW)/respin/eco_steps.tcl
read_db $::env(ECO_INPUT)
set ::eco_block [ord::get_db_block]
eco_routing_setup
set_thread_count $::env(NUM_CORES)
global_route -start_incremental

# BOTH FLAGS
set flags {}
foreach bit {0 1} {
  lappend flags [eco_pin_net [eco_register "u_dec.launch_flags\[$bit\]"] Q]
}

# PENALTY SELECT
# Bit i takes PENALTY[i + 1] when halved, and bit 5 takes 0 from its spare's own tie. Each bit
# reaches the edit adder through a chain of repeaters that repair put in, so the mux goes at the
# adder's end of that chain, on the last net of the bit's own sense, and the select has the
# shorter way from the flag register. The loads of all six bits move first, so that no mux
# input is moved with them.

# Last net of a chain of single-load buffers and inverters from net that has net's own sense
proc chain_end {net} {
  set found $net
  set inverted 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clock kind]} {
      break
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output == {}} {
      break
    }
    set net $output
    if {$kind == "inv"} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set found $net
    }
  }
  return $found
}

set penalties {}
set strongest {}
set selected {}
set muxes {}
for {set bit 0} {$bit < 6} {incr bit} {
  set register_q [eco_pin_net [eco_register "u_dec.field_penalty\[$bit\]"] Q]
  lappend strongest [eco_strongest_sense $register_q]
  set penalty [chain_end $register_q]
  set net [eco_new_net "eco_splice_penalty_$bit"]
  set moved [eco_move_loads $penalty $net]
  if {$moved == 0} {
    utl::error FLW 960 "PENALTY bit $bit feeds no logic."
  }
  set mux [eco_pick mux2 [eco_net_points $net]]
  utl::info FLW 961 "PENALTY bit $bit: $moved loads of [$penalty getName] moved behind $mux"
  lappend penalties $penalty
  lappend selected $net
  lappend muxes $mux
}

# SELECT FANOUT
# The muxes stand by the edit adder, each in a group of its own, and the flag register may stand
# several hundred um away. The NAND2 stands by the flag register, and an odd chain of spare
# inverters with the shortest longest hop carries its output as the select's true sense; a spare
# MUX2 used as a buffer takes about 1 ns at ss. There an INV beside each group of muxes within 150 um
# drives their selects, active low. The groups west and east of their median each take a chain
# of their own, since on the base of release 1.3 one inverter driving all four groups' INVs had
# an edge of 1.06 ns at ss.
set groups [eco_clusters [lmap mux $muxes {eco_centre $mux}] 150]
set nand [eco_pick nand2 [concat {*}[lmap flag $flags {eco_net_points $flag}]]]
set invs [lmap group $groups {eco_pick inv $group}]
eco_connect $nand A [lindex $flags 0]
eco_connect $nand B [lindex $flags 1]
set splice_n [eco_output $nand Y eco_splice_n]
set sides [lsort -integer -index 0 [lmap inv $invs group $groups {list [lindex [eco_centre $inv] 0] $inv $group}]]
set half [expr {([llength $sides] + 1) / 2}]
set index 0
set count 0
foreach side [list [lrange $sides 0 [expr {$half - 1}]] [lrange $sides $half end]] {
  if {$side == {}} {
    continue
  }
  set centres [lmap entry $side {eco_centre [lindex $entry 1]}]
  set x1 [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set y1 [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  set splice [eco_inverter_chain $splice_n [list $x1 $y1] 0 eco_splice_carry_$index 1]
  foreach entry $side {
    lassign $entry x inv group
    eco_connect $inv A $splice
    set select [eco_output $inv Y eco_splice_n$count]
    incr count
    foreach mux $muxes {
      if {[lsearch -exact $group [eco_centre $mux]] >= 0} {
        eco_connect $mux S $select
      }
    }
  }
  incr index
}

# PENALTY FEED
# The selects are active low: each mux keeps PENALTY[i] on A1 and takes the halved bit on A0.
# The adder has free MUX2 spares beside it for only some of the bits, and the others stand up to
# 200 um off, so a bit whose muxes stand farther than 150 um from its net reaches them through a
# chain of inverters. On the gated base a 1x buffer drove bit 5 to its two muxes 210 um off with
# an edge of 1.07 ns at ss. The feeds come after the select, whose chains need the spares
# beside the flag register.
# The halved bit's mux can stand far from the full bit's, so where a bit's two muxes stand over
# 300 um apart, each is fed on its own, the far one from the strongest driver of the bit's sense:
# on the gated base a 1x repair buffer drove bit 4 to both of its muxes, 330 um apart, with an
# edge of 1.40 ns at ss. A feed over 150 um that no chain cuts takes a spare MUX2 as a buffer:
# for a far mux fed on its own, beside the driver, since on the base of release 1.8 bit 5's
# register, whose chain has no stronger driver, drove both muxes 370 um apart directly with an
# edge of 1.37 ns at ss; for both muxes together, the one nearest their middle, so that the
# driver carries one wire and the MUX2 the two branches. On the base of release 1.9 bit 3's 1x
# register drove its muxes 232 um off directly at 1.31 ns, and a MUX2 beside the register that
# drove both the 390 um to the farther at 1.43 ns.
for {set bit 0} {$bit < 6} {incr bit} {
  set loads [list [list [lindex $muxes $bit] A1]]
  if {$bit > 0} {
    lappend loads [list [lindex $muxes [expr {$bit - 1}]] A0]
  }
  set points [lmap load $loads {eco_centre [lindex $load 0]}]
  set span 0
  if {[llength $points] == 2} {
    lassign $points first second
    set span [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
  }
  if {$span > 300 * [$::eco_block getDbUnitsPerMicron]} {
    set sources [list [lindex $penalties $bit] [lindex $strongest $bit]]
    foreach load $loads point $points source $sources index {0 1} {
      set penalty [eco_inverter_chain $source $point 150 eco_splice_feed_${bit}_$index 0 1]
      eco_connect {*}$load $penalty
    }
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set penalty [eco_inverter_chain [lindex $penalties $bit] [list $x $y] 150 eco_splice_feed_$bit 0 2]
  foreach load $loads {
    eco_connect {*}$load $penalty
  }
}
foreach mux $muxes net $selected {
  eco_connect $mux X $net
}

eco_report_spares $::env(ECO_SPARES) splice
eco_reroute $::env(REPORTS_DIR)
write_db $::env(ECO_OUTPUT)
