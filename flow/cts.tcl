source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/clock_tree.tcl

# trees
clock_tree::build core_clk 3 core
clock_tree::build fabric_clk 1 sinks
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
clock_tree::summary core_clk built

# early taps and leaves evened out
clock_tree::balance core_clk [clock_tree::nodes core_clk tap_*] taps 90 20.0 -placement
detailed_placement
clock_tree::balance core_clk [clock_tree::leaf_drivers core_clk] leaves 90 20.0 -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
clock_tree::summary core_clk balanced
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if {[info exists ::env(CLOCK_TREE_ONLY)]} {
  exit
}
clock_tree::summary fabric_clk built
clock_tree::count_cells

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PORPOISE_SDC)
source flow/test_inputs.tcl

estimate_parasitics -placement
source flow/scan/reorder.tcl

# port registers' clocks at the mean arrival
source flow/port_clock.tcl
estimate_parasitics -placement
port_clock::report "after the tree"
set port_clock_nets [port_clock::balance]
detailed_placement
estimate_parasitics -placement
port_clock::report "balanced"
puts "cts: port registers' clocks changed on [llength $port_clock_nets] nets"
clock_tree::summary core_clk "port registers set"

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
