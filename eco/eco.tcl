# ECO revision of the routed base: the through-bus follows its pins 40 um west into the reserved columns, and
# the port paths are repaired for the revised budgets by sizing and added buffers alone
# ECO_BASE is the base's routed database, ECO_SDC the revision's constraints and ECO_REPORT the summary for the
# run record; the result is written as 6_1_fill.odb of this flow variant, for the final report and the GDS
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl
read_db $::env(ECO_BASE)
source $::env(LAYER_PARASITICS_FILE)

set start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_report $::env(ECO_REPORT) eco

# the shift is 40 um, to the nearest M5 track for the pins and the nearest site for the cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_shift [expr {round(40.0 * $dbu / 48.0) * 48}]
set cell_shift [expr {round(40.0 * $dbu / $site_width) * $site_width}]
note [format "pins move %.3f um west, cells %.3f um" [expr {$pin_shift / double($dbu)}] [expr {$cell_shift / double($dbu)}]]

# parasitics of the base's routed wires for both corners, then the revision's constraints on them
extract_routed $::env(RESULTS_DIR)/eco_base.spef
read_constraints $::env(ECO_SDC) $::env(RESULTS_DIR)/eco_base.spef

proc port_paths {stage} {
  foreach {name from to} {
    samples "sample_*" ""
    soft_decisions "" "soft_*"
    bus_in "fec_bus_in*" ""
    bus_out "" "fec_bus_out*"
  } {
    set arguments {}
    if {$from ne ""} { lappend arguments -from [get_ports $from] }
    if {$to ne ""} { lappend arguments -to [get_ports $to] }
    set setup [get_property [lindex [find_timing_paths {*}$arguments -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths {*}$arguments -path_delay min -corner fast] 0] slack]
    note [format "%s: %s setup %.1f ps at slow, hold %.1f ps at fast" $stage $name $setup $hold]
  }
  note [format "%s: design setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" $stage \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
port_paths base

# the base as it stands, and the bus cells that the ECO moves: the flops and inverters of u_bus_pipeline, the
# port, wire and hold buffers that the base's last stage named after their band, and the bus's repeaters outside
# the bands, which that stage named bus_repeater_*
lassign [cell_state $block] masters locations
set bus_cells [dict create]
set base_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr base_cells }
  if {[string match u_bus_pipeline/* $name] || [string match bus_stage* $name] ||
      [string match bus_repeater_* $name]} { dict set bus_cells $name $inst }
}
foreach name {bus_stage1 bus_stage2} {
  set region [$block findRegion $name]
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
}
note "[dict size $bus_cells] bus cells"

# the ECO columns are free for the bus cells; the soft blockages of the macro channels stay
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# fill out
remove_fillers

# bus pins on the same layer, pitch and order, 40 um west
foreach prefix {fec_bus_in fec_bus_out} {
  for {set bit 0} {$bit < 256} {incr bit} {
    set pin [lindex [[$block findBTerm "$prefix\[$bit\]"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {$x0 - $pin_shift}] $y0 [expr {$x1 - $pin_shift}] $y1
  }
}

# bus cells after their pins, legalized in the columns
dict for {name inst} $bus_cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - $cell_shift}] $y
}

# repair for the revised budgets, then hold at both corners, by added buffers and by swaps to cells of the same
# footprint, which keep their place; the buffers are capped at 1% of the instances, so that a wide repair
# stops rather than spends the disturbance budget
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint \
  -max_buffer_percent 1
repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint \
  -max_buffer_percent 1

# only the bus cells and the added and resized cells may move; the disturbance, and the nets whose pins changed
# or moved
legalize_changed $block $masters $bus_cells
lassign [cell_changes $block $masters $locations] added resized moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched [expr {[llength [$net getBTerms]] && [string match fec_bus_* [[lindex [$net getBTerms] 0] getName]]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName] ||
        [dict get $locations $inst_name] ne [list [$inst getLocation] [$inst getOrient]]} {
      set touched 1
      break
    }
  }
  if {!$touched} continue
  incr rerouted
}
note [format "disturbance: %d cells added, %d resized, %d moved, %.2f%% of the base's %d cells and macros" \
  $added $resized $moved [expr {100.0 * ($added + $resized + $moved) / $base_cells}] $base_cells]
note "$rerouted nets changed"

# the revision may change at most 4% of the base's instances, and its repair adds more: stop before routing
set budget [expr {int(0.04 * $base_cells)}]
if {$added + $resized + $moved > $budget} {
  error "eco: [expr {$added + $resized + $moved}] cells added, resized and moved, over 4% of the base's $base_cells ($budget)"
}

# the whole design is routed again, with the platform's global-routing adjustments alone, since the columns
# that the base kept free on M7 now carry the bus (flow/reroute.tcl)
route_again $block $::env(PLATFORM_DIR)/fastroute.tcl $::env(REPORTS_DIR)/congestion_eco.rpt \
  $::env(REPORTS_DIR)/5_eco_drc.rpt

finish_stage $start
write_filled
