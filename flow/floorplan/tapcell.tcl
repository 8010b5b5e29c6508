# rows are cut back by the macro halo, and a row segment narrower than 14 um is dropped rather
# than tapped; the macro channels are sized to keep theirs wider
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FLOORPLAN_MACRO_HALO) \
  -halo_width_y $::env(FLOORPLAN_MACRO_HALO) \
  -row_min_width 14
