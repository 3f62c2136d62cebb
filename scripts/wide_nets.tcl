# WIDE_DB=X.odb openroad -no_init -no_splash -exit scripts/wide_nets.tcl
# nets with more loads than the constraints' set_max_fanout; any is a failure
set root [file dirname [file dirname [file normalize [info script]]]]
set limit ""
set sdc [open $root/constraints/flow.sdc]
while {[gets $sdc line] >= 0} {
  regexp {^set_max_fanout (\d+) } $line -> limit
}
close $sdc
if {$limit eq ""} { error "wide_nets: constraints/flow.sdc sets no max fanout" }
if {![file readable $::env(WIDE_DB)]} { error "wide_nets: $::env(WIDE_DB) is missing" }

read_db $::env(WIDE_DB)
set nets 0
set wide {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  if {$loads > $limit} { lappend wide [list $loads [$net getName]] }
}
foreach entry [lsort -integer -decreasing -index 0 $wide] {
  puts [format "wide net %s: %d loads" [lindex $entry 1] [lindex $entry 0]]
}
puts "wide_nets: [llength $wide] of $nets nets over $limit loads in [file tail $::env(WIDE_DB)]"
if {[llength $wide]} { exit 1 }
