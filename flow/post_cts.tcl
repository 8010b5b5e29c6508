# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PORPOISE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
