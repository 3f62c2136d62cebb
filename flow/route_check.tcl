source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl
set corner $::env(ROUTE_CHECK_CORNER)
open_report $::env(ROUTE_CHECK_REPORT) "route check at $corner"
read_corner_libraries $corner

# extraction in the session with ROUTE_CHECK_EXTRACT=1, which writes the SPEF and no database
require_files $::env(ROUTE_CHECK_DATABASE) $::env(ROUTE_CHECK_SDC)
read_db $::env(ROUTE_CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_equals ROUTE_CHECK_EXTRACT 1]} {
  extract_routed $::env(ROUTE_CHECK_SPEF)
} else {
  require_files $::env(ROUTE_CHECK_SPEF)
  read_parasitics $::env(ROUTE_CHECK_SPEF)
}
read_constraints $::env(ROUTE_CHECK_SDC) $::env(ROUTE_CHECK_SPEF)

set block [ord::get_db_block]
note "[file tail $::env(ROUTE_CHECK_DATABASE)], [llength [$block getInsts]] instances, timed against\
  [file tail $::env(ROUTE_CHECK_SDC)] on [file tail $::env(ROUTE_CHECK_SPEF)] at $corner"
set misses [timing_misses]
note_worst_hold $corner
timing_verdict $misses
