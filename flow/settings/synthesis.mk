# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 889

# the stock full and half adder cells gave slow multipliers at this clock
export ADDER_MAP_FILE =

# the delay lines, window slots and packet store are register arrays by design, 9,216 bits at most
export SYNTH_MEMORY_MAX_BITS = 16384

# constants cross the kept module boundaries, or each one costs a tie cell and a buffer
export SYNTH_OPT_HIER = 1
