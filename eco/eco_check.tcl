source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl

# inputs
foreach name {ECO_CHECK_DATABASE ECO_CHECK_SDC ECO_CHECK_SPEF} {
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} { error "eco check: $path is missing or empty" }
}
read_db $::env(ECO_CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(ECO_CHECK_SDC)
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} { error "eco check: $::env(ECO_CHECK_SDC) defines no clock" }
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_CHECK_SPEF)
}

open_report $::env(ECO_CHECK_REPORT) "eco check"
set block [ord::get_db_block]
note "[file tail $::env(ECO_CHECK_DATABASE)], [llength [$block getInsts]] instances, timed against\
  [file tail $::env(ECO_CHECK_SDC)] on [file tail $::env(ECO_CHECK_SPEF)] at slow and fast"

# slacks
# a slack that no path sets reads as infinite, and is taken as a check that did not run
proc slack {side corner} {
  set value [sta::worst_slack -$side -corner $corner]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "eco check: no [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner ($value)"
  }
  return $value
}

# violations at one corner, counted in the report, since sta counts them only over both corners together
proc violations {check corner} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -$check -violators -corner $corner -max_count 1000000} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "eco check: report_check_types -$check at $corner: $message" }
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

set misses {}
foreach corner {slow fast} {
  set setup [slack max $corner]
  set hold [slack min $corner]
  set slew [violations max_slew $corner]
  set capacitance [violations max_capacitance $corner]
  dict set counts slew $corner $slew
  dict set counts capacitance $corner $capacitance
  note [format "%s: setup %+.1f ps, hold %+.1f ps, %d slew and %d capacitance violations" \
    $corner $setup $hold $slew $capacitance]
  if {$setup < 0} { lappend misses [format "setup at %s: %+.1f ps" $corner $setup] }
  if {$hold < 0} { lappend misses [format "hold at %s: %+.1f ps" $corner $hold] }
  if {$slew} { lappend misses "slew at $corner: $slew pins" }
  if {$capacitance} { lappend misses "capacitance at $corner: $capacitance pins" }
}

# each corner's count against sta's count over both
foreach {check total} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
  set slow [dict get $counts $check slow]
  set fast [dict get $counts $check fast]
  if {$total < max($slow, $fast) || $total > $slow + $fast} {
    error "eco check: $check violations read $slow at slow and $fast at fast, but $total over both"
  }
}

# trace memory inputs
set trace_macro u_capture_control/u_trace/u_macro
set trace_pins {}
foreach pin [get_pins -filter "direction == input" $trace_macro/*] {
  if {[get_full_name $pin] ne "$trace_macro/clk"} { lappend trace_pins $pin }
}
set path [lindex [find_timing_paths -path_delay min -corner fast -to $trace_pins] 0]
if {$path eq ""} { error "eco check: no hold path into $trace_macro" }
note [format "trace memory: hold %+.1f ps at fast, into %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]

# verdict
foreach miss $misses {
  note "FAIL $miss"
}
if {[llength $misses]} {
  close $::report
  error "eco check: [llength $misses] misses"
}
note pass
close $::report
