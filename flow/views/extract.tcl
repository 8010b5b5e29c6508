read_db $::env(VIEW_ODB)

# the platform's rules hold one extraction corner, which serves the slow and the fast corner alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_OUT)
