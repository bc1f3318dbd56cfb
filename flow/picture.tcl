set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(MACRO_VIEWS)/*.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Without the rails and straps, which would hide the cells
save_image -resolution 1.0 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(LAYOUT_PNG)
