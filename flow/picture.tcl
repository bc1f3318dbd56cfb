set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(MACRO_VIEWS)/*.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Without the rails and straps, which would hide the cells
# With LAYOUT_CLOCK set, the signal wires are left out too, so that the clock trees show
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 1.0}]
set clock [expr {[info exists ::env(LAYOUT_CLOCK)] && $::env(LAYOUT_CLOCK)}]
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option [list {Nets/Signal} [expr {$clock ? "false" : "true"}]] \
  -display_option [list {Nets/Clock} true] \
  $::env(LAYOUT_PNG)
