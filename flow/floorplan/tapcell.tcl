# rows are cut back by the macro halo, and a row segment narrower than 8 um is dropped rather
# than tapped, since a limit of 10 um also dropped the 10 um rows of the macro channels
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FLOORPLAN_MACRO_HALO) \
  -halo_width_y $::env(FLOORPLAN_MACRO_HALO) \
  -row_min_width 8
