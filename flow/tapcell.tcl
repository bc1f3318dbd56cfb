# Rows within the keep-out of a memory are cut, so no cell comes nearer than that
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) \
  -halo_width_y $::env(MACRO_KEEPOUT)
