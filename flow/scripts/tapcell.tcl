# Well taps and end caps

# Cut the rows around each macro by its halo, then place end caps and a checkerboard of taps 25 um
# apart, which keeps every cell well within the kit's 30 um of a tap
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
