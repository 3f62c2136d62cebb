source $::env(FLOW_SCRIPTS)/bus_bands.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
