export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export PORPOISE_SDC = constraints/porpoise_fec.sdc
# hold is repaired 20 ps past zero to cover the step from estimated to extracted parasitics
export HOLD_SLACK_MARGIN = 20
