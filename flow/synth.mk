export SYNTH_HDL_FRONTEND = slang
# the periods in the constraints are Tcl variables, which the flow's own scan for a period cannot read
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the root counter's loops over the GF helpers run past slang's default budget of 4000 steps
export SYNTH_SLANG_ARGS = --unroll-limit=100000

# the stock adders and the generic pre-mapping both cost depth at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
