# the Vt share is set before global routing, whose repair then takes back what the critical paths need
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/vt_share.tcl
