# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 889

# the stock full and half adder cells gave slow multipliers at this clock
export ADDER_MAP_FILE =
