# The tester holds both resets released while shifting. Left free, core_rst_n would reach the fabric
# side's copy of the core reset through the test_mode bypass and fall under the crossing bound.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
