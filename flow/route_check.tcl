source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl
open_report $::env(ROUTE_CHECK_REPORT) "route check"

# extraction in this session, which writes no database
require_files $::env(ROUTE_CHECK_DATABASE) $::env(ROUTE_CHECK_SDC)
read_db $::env(ROUTE_CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
extract_routed $::env(ROUTE_CHECK_SPEF)
read_constraints $::env(ROUTE_CHECK_SDC) $::env(ROUTE_CHECK_SPEF)

set block [ord::get_db_block]
note "[file tail $::env(ROUTE_CHECK_DATABASE)], [llength [$block getInsts]] instances, timed against\
  [file tail $::env(ROUTE_CHECK_SDC)] on [file tail $::env(ROUTE_CHECK_SPEF)] at slow and fast"
set misses [timing_misses]
note_worst_hold
timing_verdict $misses
