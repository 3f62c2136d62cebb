# mean clock arrival, by the procedure named, of the registers whose outputs reach the inputs of one port of
# a macro through logic, found in the database; the history memories' read pins start with r and their write
# pins with w, as their clocks do
proc driving_register_arrival {macro clock_name arrival} {
  set port [string range $clock_name 0 end-3]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {[regexp {^[rw]?clk$} $name] || ![string match $port* $name]} continue
    lappend pending [$iterm getNet]
  }
  set visited [dict create]
  set times {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend times [$arrival [get_pins [$inst getName]/CLK]]
      continue
    }
    if {[$master isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
    }
  }
  if {![llength $times]} { error "no register drives [$macro getName]" }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
