# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 889

# adder cells (FAx1, HAxp5) go only to the carry-save trees that keep their slack after placement: the FIR,
# the CMA error, the derotator's error and the phase window. The derotator's rotation trees, the phase
# estimator's products and the tap filters' trees keep XNOR2 and MAJ, because there each adder cell and its
# inverter cost 30 to 40 ps a level, and the tap filters' trees missed by 65 ps with them
export SYNTH_SCRIPT   = $(FLOW_SCRIPTS)/synthesis.tcl
export ADDER_MAP_FILE = $(FLOW_SCRIPTS)/adders.v
export ADDER_MODULES  = carry_save_tree*.u_fir_* carry_save_tree*.u_tap_update.u_cma_* \
  carry_save_tree*.u_derotator.gen_error* carry_save_tree*.u_phase_estimator.gen_window*

# the delay lines, window slots and packet store are register arrays by design, 9,216 bits at most
export SYNTH_MEMORY_MAX_BITS = 16384

# constants cross the kept module boundaries, or each one costs a tie cell and a buffer
export SYNTH_OPT_HIER = 1

# no buffers on module ports that alias other nets: global placement removes every synthesis buffer anyway,
# and the floorplan's outline would count them
export SYNTH_INSBUF = 0
