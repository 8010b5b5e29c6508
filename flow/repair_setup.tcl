# test_mode is static in a test session and only bypasses the reset synchronizers and opens the
# clock gates, so the repair times the functional paths with it low
set_case_analysis 0 [get_ports test_mode]

# scan_en switches only while shifting at 100 MHz, where sign-off's shift mode times it, so the
# repair does not spend the core period on its buffer tree
set_false_path -setup -from [get_ports scan_en]

# setup only, since hold is repaired once the clock tree is built
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
