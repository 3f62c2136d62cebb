# global placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
