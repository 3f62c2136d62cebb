# macro channels, the reserved ECO columns and the through-bus register bands
source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

set plan [floorplan_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc blockage {box soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} { $blockage setSoft }
  return $blockage
}

proc macro_box {role} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [[plan_find_macro $role] getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# soft blockages keep logic out of the pin channels of the capture pairs
foreach pair {{u_cap_pre_x u_cap_post_x} {u_cap_pre_y u_cap_post_y}} {
  lassign [macro_box [lindex $pair 0]] inner_x0 inner_y0 inner_x1 inner_y1
  lassign [macro_box [lindex $pair 1]] outer_x0 outer_y0 outer_x1 outer_y1
  blockage [list $inner_x1 $inner_y0 $outer_x0 $inner_y1] 1
}

# and out of the channels between stacked macros and the register bands
lassign [macro_box u_trace] trace_x0 trace_y0 trace_x1 trace_y1
lassign [macro_box u_cap_pre_y] capture_x0 capture_y0
blockage [list $capture_x0 $trace_y1 $trace_x1 $capture_y0] 1
lassign [dict get $plan south_band] band_x0 band_y0 band_x1 south_band_y1
blockage [list $trace_x0 $south_band_y1 $trace_x1 $trace_y0] 1
lassign [macro_box u_tap_store] tap_x0 tap_y0 tap_x1 tap_y1
lassign [dict get $plan north_band] band_x0 north_band_y0
blockage [list $tap_x0 $tap_y1 $tap_x1 $north_band_y0] 1

# through-bus registers: the cells from each input pin to its first register, and from there to the second,
# stay in the north band; the second register and the cells to the output pin stay in the south band
proc single_input_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# the cells after a net up to and including the next register, or {} where the path forks
proc path_to_register {net} {
  set cells {}
  while {$net ne "NULL"} {
    set load [single_input_load $net]
    if {$load eq ""} { return {} }
    set inst [$load getInst]
    lappend cells $inst
    if {[is_register $inst]} {
      if {[[$load getMTerm] getName] ne "D"} { return {} }
      return $cells
    }
    set net [output_net $inst]
  }
  return {}
}

set north_cells {}
set south_cells {}
for {set bit 0} {$bit < 256} {incr bit} {
  set first [path_to_register [[$block findBTerm "fec_bus_in\[$bit\]"] getNet]]
  if {![llength $first]} { error "fec_bus_in\[$bit\] does not reach a register through a plain path" }
  set second [path_to_register [output_net [lindex $first end]]]
  if {![llength $second]} { error "fec_bus_in\[$bit\] has no second register" }
  lappend north_cells {*}$first {*}[lrange $second 0 end-1]
  lappend south_cells [lindex $second end]

  # cells from the second register to the output pin
  set net [output_net [lindex $second end]]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set load [single_input_load $net]
    if {$load eq ""} break
    lappend south_cells [$load getInst]
    set net [output_net [$load getInst]]
  }
}

lassign [dict get $plan bus_fence] fence_x0 fence_x1
foreach {name band cells} [list bus_stage1 north_band $north_cells bus_stage2 south_band $south_cells] {
  lassign [dict get $plan $band] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst $cells { $region addInst $inst }
  puts "region $name: [llength $cells] cells"
}
