# Makes the threshold-voltage swaps that flow/eco_vt.tcl chose (5_6_eco_vt_swaps.txt) on the ECO's
# routed block as the router wrote it (5_5_eco_routed.odb), and writes 5_6_eco_vt.odb. No other change:
# the flavours share one layout, and this session neither extracts nor times, so every wire stays as
# the router encoded it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_routed.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $::env(RESULTS_DIR)/5_6_eco_vt_swaps.txt]
set count 0
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 2} {
    error "eco vt apply: line [expr {$count + 1}] of 5_6_eco_vt_swaps.txt is not 'instance<tab>master': $line"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco vt apply: $name or $master_name is not in the database"
  }
  set from [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $from {} stem] != 1 ||
      [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} twin] != 1 || $stem ne $twin} {
    error "eco vt apply: $from to $master_name on $name is not a swap between flavours of one cell"
  }
  $inst swapMaster $master
  incr count
}
close $stream
puts "eco vt apply: $count swaps made on 5_5_eco_routed.odb; nets routed again: 0 (a swap keeps the outline and pins)"

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_vt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_vt.sdc
