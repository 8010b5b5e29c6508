source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets route on M4 to M7, where M5 is typical, and the platform's clock estimate of
# 51 ohm/um would inflate the tree
set_wire_rc -clock -layer M5
