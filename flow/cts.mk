export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export PORPOISE_SDC = constraints/porpoise_fec.sdc

# BUFx12 throughout keeps the insertion delay down on a block of this size. flow/clock_trunk.tcl
# balances the tree again, so the builder's dummy loads would only add capacitance.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load

# timing is repaired in POST_CTS_TCL, once the constraints count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# hold is repaired 10 ps past zero to cover the step from estimated to extracted parasitics; with
# the chains reordered by leaf, a shift path between flops of one leaf has about 16 ps of its own,
# and a 20 ps margin had put a buffer on nearly every one of them
export HOLD_SLACK_MARGIN = 10
