source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl
set corner $::env(ECO_CHECK_CORNER)
open_report $::env(ECO_CHECK_REPORT) "eco check at $corner"
read_corner_libraries $corner

# inputs
require_files $::env(ECO_CHECK_DATABASE) $::env(ECO_CHECK_SDC) $::env(ECO_CHECK_SPEF)
read_db $::env(ECO_CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
read_parasitics $::env(ECO_CHECK_SPEF)
read_constraints $::env(ECO_CHECK_SDC) $::env(ECO_CHECK_SPEF)

set block [ord::get_db_block]
note "[file tail $::env(ECO_CHECK_DATABASE)], [llength [$block getInsts]] instances, timed against\
  [file tail $::env(ECO_CHECK_SDC)] on [file tail $::env(ECO_CHECK_SPEF)] at $corner"
set misses [timing_misses]
note_worst_hold $corner

# trace memory inputs
set trace_macro u_capture_control/u_trace/u_macro
set trace_pins {}
foreach pin [get_pins -filter "direction == input" $trace_macro/*] {
  if {[get_full_name $pin] ne "$trace_macro/clk"} { lappend trace_pins $pin }
}
set path [lindex [find_timing_paths -path_delay min -corner $corner -to $trace_pins] 0]
if {$path eq ""} { error "eco check: no hold path into $trace_macro" }
note [format "trace memory: hold %+.1f ps at %s, into %s" [get_property $path slack] $corner \
  [get_full_name [get_property $path endpoint]]]

timing_verdict $misses
