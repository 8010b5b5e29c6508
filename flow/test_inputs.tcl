# test_mode is static in a test session and only bypasses the reset synchronizers and opens the
# clock gates, so the flow times the functional paths with it low
set_case_analysis 0 [get_ports test_mode]

# scan_en switches only while shifting at 100 MHz, where sign-off's shift mode times it, so the flow
# repairs its hold and that of the shift paths but not its setup at the core period
set_false_path -setup -from [get_ports scan_en]
