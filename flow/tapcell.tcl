# Well taps and end caps
# Taps stand 25 um apart in alternate rows, so every cell lies within 25 um of a tap on each of
# its wells (the kit allows 30). Rows keep the macro halo clear.

set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
