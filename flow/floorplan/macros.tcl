set block [ord::get_db_block]
set core [$block getCoreArea]

# row buffers by master, buffer 0 west
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend buffers [list [$inst getName] $inst]
  }
}
if {[llength $buffers] != 4} {
  utl::error FLW 701 "expected four fakeram_256x128 row buffers, found [llength $buffers]"
}
set buffers [lsort -dictionary -index 0 $buffers]

# one row flush with the south core edge, mirrored so that the pins face east
set x $::env(FLOORPLAN_MACRO_X)
set y [ord::dbu_to_microns [$core yMin]]
foreach entry $buffers {
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation MY
  set x [expr {$x + $::env(FLOORPLAN_MACRO_PITCH)}]
}
