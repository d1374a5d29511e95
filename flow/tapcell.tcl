# Well taps and end caps

# Rows stop a halo short of every macro. End caps are tap cells too, so a row segment
# in a channel between SRAMs keeps its taps at both ends.
set tap_cell $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
