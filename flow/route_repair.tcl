# repair on the routed database, between detailed routing with fill and the final report
# it extracts the routed wires for both corners, repairs what the extraction shows over the slew, capacitance
# and fanout limits and any setup or hold miss, legalizes only the new and resized cells, and, once anything
# changed, routes the whole design again; with nothing to repair it writes the routed database back unchanged
# REPAIR_INPUT names the routed database in RESULTS_DIR, REPAIR_SDC the constraints, which are read after each
# extraction, REPAIR_OUTPUT the database that it writes in RESULTS_DIR, and REPAIR_REPORT the summary that the
# run records quote; the timing after its last routing is checked by flow/route_check.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
source $::env(LAYER_PARASITICS_FILE)

# the repair acts on misses against the limits themselves, with no margin, because any change costs a whole
# detailed route (below); the margins belong to the repair before routing
set slew_margin 0
set cap_margin 0
set hold_margin 0
set fanout_limit 32

set start [clock seconds]
set block [ord::get_db_block]
open_report $::env(REPAIR_REPORT) "route repair"
note "input $::env(REPAIR_INPUT), [llength [$block getInsts]] instances with fill, [llength [$block getNets]] nets"

# parasitics of the routed wires, and the constraints on them
proc extract_timed {name} {
  extract_routed $::env(RESULTS_DIR)/$name.spef
  read_constraints $::env(REPAIR_SDC) $::env(RESULTS_DIR)/$name.spef
}

# pins over their limits, and the worst slacks, as the repair sees them
# sta's own fanout check crashes here, so wide nets are counted in the database against the SDC's limit
proc wide_nets {} {
  set wide 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $::fanout_limit} { incr wide }
  }
  return $wide
}

proc repair_figures {stage} {
  set ::misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [wide_nets] +
    ([sta::worst_slack -max -corner slow] < 0) + ([sta::worst_slack -min -corner fast] < 0) +
    ([sta::worst_slack -min -corner slow] < 0)}]
  note [format "%s: %d slew, %d capacitance and %d fanout misses; setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [wide_nets] \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  report_check_types -max_slew -max_capacitance -violators
}

extract_timed 5_4_route_repair_before
repair_figures before

# what each net connects to, and where, before the repair
set before [net_signatures $block]
lassign [cell_state $block] masters locations

# the repair, on the extracted parasitics
remove_fillers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning

# only new and resized cells may move; cells added, resized and moved, and the nets whose pins changed or moved
legalize_changed $block $masters [dict create]
lassign [cell_changes $block $masters $locations] added resized moved
set rerouted [changed_nets $block $before]
note "repair: $added cells added, $resized resized, $moved kept cells moved; $rerouted nets changed"
if {$moved} { error "route repair: $moved cells that the repair kept have moved" }

# once anything changed, the whole design is routed again with the base's global-routing adjustments
if {$rerouted} {
  route_again $block $::env(FASTROUTE_TCL) $::env(REPORTS_DIR)/congestion_route_repair.rpt \
    $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt
}

# the port, wire and hold buffers of the bus flops take the name of their band, so that the ECO, which moves
# them with the flops, and its sign-off can find them; they are the buffers and inverters in a band that reach a
# bus flop through buffers and inverters in the same band
proc in_box {inst box} {
  lassign [$inst getLocation] x y
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc name_bus_cells {block} {
  set renamed 0
  foreach name {bus_stage1 bus_stage2} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set pending {}
    foreach inst [$block getInsts] {
      if {[string match u_bus_pipeline/* [$inst getName]]} { lappend pending {*}[signal_nets $inst] }
    }
    set seen [dict create]
    set found {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || [string match u_bus_pipeline/* [$inst getName]]} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || ![in_box $inst $box]} continue
        dict set seen $inst 1
        lappend found $inst
        lappend pending {*}[signal_nets $inst]
      }
    }
    foreach inst $found {
      if {[string match ${name}_* [$inst getName]]} continue
      $inst rename ${name}_[$inst getName]
      incr renamed
    }
  }
  note "$renamed buffers in the bus bands named after their band"
  name_bus_repeaters $block
}

# the bus's repeaters outside its bands, such as the two wire buffers of each stage-to-stage wire and hold
# buffers just outside a band, are named bus_repeater_*, so that the ECO moves them with the bus: left in place,
# each stage-to-stage wire and each such hold buffer's net gained two 40 um jogs across the middle of the die
# (run eco_release). A repeater is a buffer or inverter whose input comes from a bus cell, a bus port or another
# repeater, and each of whose loads is a bus cell, a bus port or another repeater; a buffer that also drives other
# logic, such as a scan-enable buffer, is none
proc is_bus_cell {inst} {
  set name [$inst getName]
  return [expr {[string match u_bus_pipeline/* $name] || [string match bus_stage1_* $name] ||
                [string match bus_stage2_* $name]}]
}

proc name_bus_repeaters {block} {
  # buffers reached forward from the outputs of bus cells and bus input ports through buffers
  set pending {}
  foreach inst [$block getInsts] {
    if {![is_bus_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match fec_bus_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set candidates [dict create]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_bus_cell $inst] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set candidates $inst [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  # those whose every load is a bus cell, a bus output port or another such buffer, to a fixed point
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst net} $candidates {
      set pure 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![is_bus_cell $load] && ![dict exists $candidates $load]} { set pure 0; break }
      }
      foreach bterm [$net getBTerms] {
        if {![string match fec_bus_out* [$bterm getName]]} { set pure 0 }
      }
      if {!$pure} {
        dict unset candidates $inst
        set changed 1
      }
    }
  }
  dict for {inst net} $candidates {
    if {![string match bus_repeater_* [$inst getName]]} { $inst rename bus_repeater_[$inst getName] }
  }
  note "[dict size $candidates] repeaters of the bus outside its bands named bus_repeater_*"
}

# fill and supplies again; the database is written before the extraction after the repair, because extraction
# reorders every wire and drops the router's patches, and with nothing repaired the input is read again and
# written with the new names alone, since the extraction before the repair has reordered its wires in memory
if {$rerouted} {
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  name_bus_cells $block
  orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
  extract_timed 5_4_route_repair_after
  repair_figures after

  # the new routing can itself push a net over a limit; the flow then runs this stage once more on its output
  if {$::misses && [env_var_exists_and_non_empty REPAIR_AGAIN]} {
    set channel [open $::env(REPAIR_AGAIN) w]
    puts $channel "$::misses misses after the routing of [file tail $::env(REPAIR_REPORT)]"
    close $channel
    note "$::misses misses after routing: the stage runs again on its output"
  }
} else {
  set input [odb::dbDatabase_create]
  odb::read_db $input $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
  name_bus_cells [[$input getChip] getBlock]
  odb::write_db $input $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
  note "after: nothing was repaired, and the output is the input with the bus cells named"
}
note [format "run time %d s" [expr {[clock seconds] - $start}]]
close $::report
