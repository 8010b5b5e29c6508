# both corners, so that each budget's reference pin is the register nearest the mean arrival at
# both, as for every corner of the top
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(VIEW_OUT)
