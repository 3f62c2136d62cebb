# routing, fill and the final report
# the stage reports are written by flow/report_timing.tcl, and sign-off times the result
export SKIP_REPORT_METRICS = 1

# detailed routing threads follow NUM_CORES; the iteration cap stops a run that does not converge
export DETAILED_ROUTE_END_ITERATION = 40

# slew and capacitance margins for the repair after global routing only
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
