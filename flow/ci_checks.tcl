# fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(CHECK_MODE)
set failures {}

read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# the mode's constraints, read afresh, so that a name that matches nothing is seen
set constraints [file normalize $::env(FLOW_SCRIPTS)/../constraints]
utl::teeStringBegin
if {[catch { read_sdc $constraints/$mode.sdc } message]} { puts "error: $message" }
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[regexp {not found|matched nothing|no .* matched|error:} $line]} {
    lappend failures "sdc $mode: [string trim $line]"
  }
}

# every endpoint is constrained; in shift OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so the gated registers read as unclocked there, and sign-off times them itself
if {$mode ne "shift"} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp -nocase {unconstrained endpoint} $line]} { lappend failures "$mode: [string trim $line]" }
  }
}

if {$mode ne "flow"} {
  foreach failure $failures { puts "FAIL $failure" }
  if {[llength $failures]} { exit 1 }
  puts "flow checks, $mode constraints: passed"
  exit 0
}

# macros lie on the grid, inside the core and apart
set dbu [$block getDbUnitsPerMicron]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin is on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# each supply net forms one grid that reaches the macros, taps and end caps; cells are legalized later
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures"
  exit 1
}
puts "flow checks: passed"
