export PORPOISE_SDC = constraints/porpoise_fec.sdc

# hold is repaired 10 ps past zero to cover the step from estimated to extracted parasitics
export HOLD_SLACK_MARGIN = 10
