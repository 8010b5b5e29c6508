source flow/test_inputs.tcl

# setup only, since hold is repaired once the clock tree is built
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
