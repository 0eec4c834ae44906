# Well taps and endcaps

# Cut the rows 2 um clear of every macro and of the keep-out, then tap every row piece
# in a checkerboard 25 um apart, inside the 30 um that each cell may lie from a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
