# ECO on the routed block, first session: port register clocks.
#
# Reads 5_route_drt.odb (the detailed router's database, fill included, kept by the route stage),
# extracts it, sets the port registers' clocks to the mean arrival (flow/port_clock.tcl), removes the
# wires of every clock net that this changed, and writes 5_3_eco_ported.odb for the repair session
# (flow/eco.tcl). The step edits the netlist through the database; in a session that also times new
# nets on placement estimates, such edits stop the next repair with EST-0104 (run 7's trials), so
# the repairs run in a session of their own that reads this one's database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route_drt.sdc
source flow/eco_common.tcl
eco_constraints

eco_extract 5_4_eco_before
eco_report before
source flow/port_clock.tcl
port_clock::report before

set clock_nets [port_clock::balance]
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco ports: wires of [llength $clock_nets] clock nets removed"

orfs_write_db $::env(RESULTS_DIR)/5_3_eco_ported.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco_ported.sdc
