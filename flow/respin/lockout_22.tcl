# 2:2 LOCKOUT
# CONTROL bit 2 in a spare ring flop, its held-word copy in a second ring flop, the core
# shadow and the decoder's field-set copy in spare core flops, and the gates that keep states
# 20 and 21 out of the best-state search and on the edit branch. The nets that these cut into
# are found by their function (flow/respin/find_hooks.py), and each spare is the free one of
# its kind nearest the logic that it joins.
source $::env(PROJECT_FLOW)/respin/eco_steps.tcl
source $::env(ECO_HOOKS)
read_db $::env(ECO_INPUT)
set ::eco_block [ord::get_db_block]
eco_routing_setup
set_thread_count $::env(NUM_CORES)
global_route -start_incremental

# EXISTING NETS
set film_enable [eco_register u_ring.film_enable]
set film_shadow [eco_register u_ring.cfg_film_enable]
set held_word [eco_register {u_ring.config_held[0]}]
set field_word [eco_register {u_dec.field_penalty[0]}]
set write_data [eco_pin_net [eco_register {u_ring.in_data[2]}] Q]
# Load enables, at a DE pin or on the clock gate in front
set held_load [eco_load_enable $held_word]
set field_load [eco_load_enable $field_word]

# LOCKOUT_22 REGISTER AND HELD WORD
# Each flop keeps its scan output net, which now also carries the bit. The register resets
# with the ring, and the held word has no reset, like the rest of it.
set register [eco_pick flop_ring [list [eco_centre $film_enable]]]
set register_q [eco_enabled_flop $register [eco_hook control_write] $write_data eco_lockout_register]
# The ring node's registers outside its synchronizers reset with the ring
eco_connect $register RESET_B [eco_reset_net ring_clk {^u_ring\.[a-z]} [eco_centre $register]]

set held [eco_pick flop_ring [list [eco_centre $held_word]]]
set held_q [eco_enabled_flop $held $held_load $register_q eco_lockout_held]


# READ BACK
# Placed first, so that the spares beside the ring node are still free for it.
# A read of CONTROL answers bit 2 from the register. The base answers 0 there, so a MUX2 in front
# of the answer register selects the register on that read: a NOR2 of the inverted read select
# and a NAND2 of the two halves of the CONTROL decode. The OR of the read into the answer took six
# cells, and on the gated base the ring node had spares beside it for only half of them.
set answer_flop [eco_register {u_ring.ring_out_data[2]}]
set answer [eco_pin_net $answer_flop D]
set address_a [eco_true [eco_hook control_address_a] eco_lockout_address_a]
set address_b [eco_true [eco_hook control_address_b] eco_lockout_address_b]
set decode_nand [eco_pick nand2 [concat [eco_net_points $address_a] [eco_net_points $address_b]]]
# A half from a 1x gate that is not a buffer or inverter hands its loads to a MUX2 among them. On
# the base of release 1.6 the nearest free NAND2 stood 60 um from the loads of the first half,
# whose NOR2B then had an edge of 1.12 ns at ss against 0.54 ns in the base.
set halves {}
foreach half [list $address_a $address_b] suffix {a b} {
  if {[eco_drive $half] == 1 && ![eco_repeater_driven $half]} {
    set half [eco_take_loads $half eco_lockout_address_${suffix}_buffer]
  }
  lappend halves $half
}
eco_connect $decode_nand A [lindex $halves 0]
eco_connect $decode_nand B [lindex $halves 1]
lassign [eco_hook read_select] read_select inverted
if {!$inverted} {
  set read_select [eco_inverter [list [eco_centre [lindex [eco_driver $read_select] 0]]] $read_select \
    eco_lockout_read_select_n]
}
# The NOR2 stands by the read select's pin nearest the mux, so that the select's driver, which
# may be a 1x gate with many loads, carries no long branch, and its output reaches the mux's
# select through a chain where it stands farther than 120 um. On the base of release 1.8 an OR3
# with nine loads beside it drove a NOR2 by the mux, 200 um off, with an edge of 1.06 ns at ss.
set answer_mux [eco_pick mux2 [list [eco_centre $answer_flop]]]
set read_nor [eco_pick nor2 [list [eco_nearest [eco_net_points $read_select] [eco_centre $answer_mux]]]]
eco_connect $read_nor A $read_select
eco_connect $read_nor B [eco_output $decode_nand Y eco_lockout_control_n]
set control_read [eco_output $read_nor Y eco_lockout_control_read]
eco_connect $answer_mux S [eco_inverter_chain $control_read [eco_centre $answer_mux] 120 eco_lockout_control_read_repeat 0 1]
eco_connect $answer_mux A0 $answer
# The register's output already runs to the held word's flop, and on the gated base both stood
# 180 um from it in other directions, so the bit reaches the mux through a pair of inverters,
# the first beside the flop and the second beside the mux.
set register_n [eco_inverter [list [eco_centre $register]] $register_q eco_lockout_register_n]
eco_connect $answer_mux A1 [eco_inverter [list [eco_centre $answer_mux]] $register_n eco_lockout_register_here]
eco_connect $answer_flop D [eco_output $answer_mux X eco_lockout_answer]

# BEST-STATE SEARCH AND EDIT BRANCH
# The quad of states 20 to 23 takes the pair of 22 and 23, and both 2:2 states take the edit
# branch. The lockout term of each gate is joined below, from the field set.
set term_pins {}
lappend term_pins {*}[eco_gate_select [eco_hook quad_select] or eco_lockout_quad]
lappend term_pins {*}[eco_gate_select [eco_hook edit_20] or eco_lockout_edit_20]
lappend term_pins {*}[eco_gate_select [eco_hook edit_21] or eco_lockout_edit_21]

# TIE RULE
# The preferred index is barred under the lockout when it is 20 or 21 (bits 4 to 1 are 1010).
# The index decode stands beside the index register, whose 1x flops would not carry their bits
# far, and its match goes through pairs of inverters to the gate on the tie select, which stands
# among that gate's loads. The lockout bit meets the match there, beside the other readers.
set preferred {}
set index_points {}
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [eco_register "u_dec.search_preferred_index\[$bit\]"]
  lappend preferred [eco_pin_net $flop Q]
  if {$bit > 0} {
    lappend index_points [eco_centre $flop]
  }
}
set tie_gates [eco_gate_select [eco_hook tie_select] andnot eco_lockout_tie]
set match_nand [eco_pick nand2 $index_points]
set low_bits [eco_pick nor2 [list [eco_centre $match_nand]]]
set high_bits [eco_pick nand2 $index_points]
eco_connect $low_bits A [lindex $preferred 3]
eco_connect $low_bits B [lindex $preferred 1]
eco_connect $high_bits A [lindex $preferred 4]
eco_connect $high_bits B [lindex $preferred 2]
# The high pair's inverter stands between its two NAND2s. Taken nearest the index register, it
# stood 370 um from the first on the base of release 1.6 (an edge of 1.35 ns at ss).
set high [eco_inverter [list [eco_centre $high_bits] [eco_centre $match_nand]] \
  [eco_output $high_bits Y eco_lockout_index_high_n] eco_lockout_index_high]
eco_connect $match_nand A [eco_output $low_bits Y eco_lockout_index_low]
eco_connect $match_nand B $high
set barred_gate [eco_pick nor2 [lmap gate $tie_gates {eco_centre [lindex $gate 0]}]]
set locked_inv [eco_pick inv [list [eco_centre $barred_gate]]]
set match [eco_inverter_chain [eco_output $match_nand Y eco_lockout_index_match_n] [eco_centre $barred_gate] 150 \
  eco_lockout_match_repeat]
eco_connect $barred_gate A $match
eco_connect $barred_gate B [eco_output $locked_inv Y eco_lockout_locked_n]
set barred [eco_output $barred_gate Y eco_lockout_barred]
foreach gate $tie_gates {
  eco_connect {*}$gate $barred
}
lappend term_pins [list $locked_inv A]

# CORE SHADOW AND FIELD SET
# The decoder reads the bit at the quad, edit and tie gates, some 300 um apart. The field-set copy
# is loaded from the shadow with the rest of the field set, and the shadow resets with the core.
set readers [lmap term $term_pins {eco_centre [lindex $term 0]}]

# The shadow takes the place nearest the held-word flop and the shadow load's driver, so that
# only its output crosses the decoder, and the field-set flop the place nearest the middle of its
# readers, the shadow and the nearest pin of its load enable. On the gated base, with both flops
# by the readers, the held word, the shadow load and the field set's load enable, which stands
# at the field set's clock gates, each took a chain of up to six inverters.
# The shadow load comes from the strongest driver of its sense along its repair chain. On the
# base of release 1.6 its own NOR2 carried it 170 um to the shadow's mux with an edge of 1.35 ns
# at ss.
lassign [eco_hook shadow_load] shadow_load shadow_sense
set shadow_load [list [eco_strongest_sense $shadow_load] $shadow_sense]
lassign [eco_pick_register flop_core [list [eco_centre $held] [eco_centre [lindex [eco_driver [lindex $shadow_load 0]] 0]]]] \
  shadow shadow_mux
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $readers {lindex $point 0}]] / [llength $readers]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $readers {lindex $point 1}]] / [llength $readers]}]]
set enable_point [eco_nearest [eco_net_points [lindex $field_load 0]] $middle]
lassign [eco_pick_register flop_core [concat $readers [list [eco_centre $shadow] $enable_point]]] field field_mux
# A hop that no chain of inverters cuts takes a spare MUX2 as a buffer: on the gated base the held
# bit's 1x flop drove its own mux and the shadow's, 190 um off, with an edge of 1.05 ns at ss
set held_here [eco_inverter_chain $held_q [eco_centre $shadow] 150 eco_lockout_held_repeat 0 1]
set shadow_q [eco_enabled_flop $shadow $shadow_load $held_here eco_lockout_shadow $shadow_mux]
# The core's shadows reset with the core
eco_connect $shadow RESET_B [eco_reset_net core_clk {^u_ring\.cfg_} [eco_centre $shadow]]

# The field-set flop has its load-enable mux from its own group, and the shadow's bit comes to
# it through a chain of inverters where it stands farther than 150 um. The readers fall into
# clusters of 150 um: one NAND2 at the end of a chain drove three readers 200 um apart with an
# edge of 1.02 ns at ss on the gated base. The cluster nearest the flop takes the bit from it if
# within 120 um, and every other cluster through an inverter nearest the flop and then an odd
# chain of inverters to the cluster, so that the flop's 1x output carries one cluster's wire.
# On the base of release 1.8 a pair of inverters alone left a 1x spare driving 380 um (an edge of
# 1.12 ns at ss).
# On the base of release 1.6 the flop drove clusters 100 and 120 um off in two directions with an
# edge of 1.16 ns at ss. The pair needs free inverting spares near both ends: on the gated base
# they stood 175 um and 400 um off, and on the base of release 1.3 a flop drove a cluster 220 um
# away directly (122 fF on its 1x output, over 115 fF) or through an inverter 290 um away (an
# edge of 1.08 ns).
lassign [eco_centre $field] field_x field_y
set clusters [lsort -real -index 0 [lmap cluster [eco_clusters $readers 150] {
  set distance 0
  foreach point $cluster {
    set distance [expr {$distance + abs([lindex $point 0] - $field_x) + abs([lindex $point 1] - $field_y)}]
  }
  list [expr {$distance / [llength $cluster]}] $cluster
}]]
set clusters [lmap pair $clusters {lindex $pair 1}]
set shadow_here [eco_inverter_chain $shadow_q [eco_centre $field_mux] 150 eco_lockout_shadow_repeat]
set lockout [eco_enabled_flop $field $field_load $shadow_here eco_lockout_field $field_mux]
set index 0
foreach cluster $clusters {
  set x 0
  set y 0
  foreach point $cluster {
    set x [expr {$x + [lindex $point 0] / [llength $cluster]}]
    set y [expr {$y + [lindex $point 1] / [llength $cluster]}]
  }
  set distance [expr {(abs($x - $field_x) + abs($y - $field_y)) / double([$::eco_block getDbUnitsPerMicron])}]
  if {$index == 0 && $distance <= 120} {
    set here $lockout
  } else {
    set near [eco_inverter [list [eco_centre $field]] $lockout eco_lockout_field_n$index]
    set here [eco_inverter_chain $near [list $x $y] 0 eco_lockout_field_repeat$index 1]
  }
  foreach term $term_pins point $readers {
    if {[lsearch -exact $cluster $point] >= 0} {
      eco_connect {*}$term $here
    }
  }
  incr index
}

eco_report_spares $::env(ECO_SPARES) lockout
eco_reroute $::env(REPORTS_DIR)
write_db $::env(ECO_OUTPUT)
