# Vicenza-DOA taps and end caps

# Taps every 25 um keep each cell within 12.5 um of one. Rows stop 2 um short of
# every macro, which is the macros' halo.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
