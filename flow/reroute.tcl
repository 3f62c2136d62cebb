# procedures shared by the repair stage on the routed database (flow/route_repair.tcl), the ECO (eco/eco.tcl),
# the repair stage of the routed ECO revision (eco/eco_repair.tcl), the timing checks after their last routing
# (flow/route_check.tcl, eco/eco_check.tcl) and the hand-off views (flow/views.tcl)

# the stage's summary for the run records, echoed to its log with the stage's name
proc open_report {path stage} {
  set ::report [open $path w]
  set ::report_stage $stage
}

proc note {text} {
  puts $::report $text
  puts "$::report_stage: $text"
}

# every cell's master, and its location with orientation, by name, before a change
proc cell_state {block} {
  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return [list $masters $locations]
}

# legalization in which only new cells, resized cells and the cells named in free may move: the rest are locked
# through it and then set back to placed
proc legalize_changed {block masters free} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $free $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# cells added, resized and moved since cell_state
proc cell_changes {block masters locations} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $locations $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  return [list $added $resized $moved]
}

# the whole design routed again: every signal wire goes, global routing runs on the whole design with the
# adjustments of the script named, and detailed routing follows inside the new guides
# global routing of the changed nets alone, in a session that has not routed the rest, sees an empty die: in a
# test on the routed base it reported 0.02% of the tracks in use, so the changed nets' guides ignored the
# congestion of all the others, and the ECO's detailed routing converged far more slowly than the base's
# (54,968 violations after its first iteration against 20,055); and the detailed router does not keep the wires
# of unchanged nets here (runs/route_repair.rst)
proc route_again {block adjustments congestion_report drc_report} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  source $adjustments
  set arguments {}
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$arguments
  set global_arguments "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} { set global_arguments $::env(GLOBAL_ROUTE_ARGS) }
  global_route -congestion_report_file $congestion_report {*}$global_arguments
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    {*}$arguments
  if {![design_is_routed]} { error "the design has unrouted nets after detailed routing" }
}

# parasitics of the routed wires, one SPEF for both corners (the platform has one set of extraction rules)
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

proc read_parasitics {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# constraints on the routed parasitics, read as the sign-off reads them
# the SDC picks the register that the port budgets count from when it is sourced, so it is sourced again after
# every extraction: the constraints written after the tree kept a register clocked 5.3 ps before the routed mean
# at fast, which read the hold of the scan inputs 5.3 ps low on the rebuilt base of release 1.1. The SPEF is then
# read once more, as the sign-off does, since the timer keeps the wire models that it built for the arrival.
proc read_constraints {sdc spef} {
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  if {![llength [all_clocks]]} { error "$sdc defines no clock" }
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

# what each net connects to, and where, so that the nets whose pins changed or moved can be found after a change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
  }
  return $signatures
}

proc changed_nets {block signatures} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    incr changed
  }
  return $changed
}

# fill and supplies again after a change, and the stage's run time
proc finish_stage {start} {
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  note [format "run time %d s" [expr {[clock seconds] - $start}]]
  close $::report
}

# the result as the flow's fill stage would write it, for the final report and the GDS
proc write_filled {} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# timing checks after the last routing
# each check times one corner in a session of its own, as the sign-off does: the SDC picks the register that the
# port budgets count from at every corner loaded, and with both loaded it took one for both, which on the routed
# database of release 1.1 read hold at slow 1.5 ps better than the sign-off
proc read_corner_libraries {corner} {
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# a check that can't read an input fails, rather than timing what it has
proc require_files {args} {
  foreach path $args {
    if {![file isfile $path] || [file size $path] == 0} { error "$::report_stage: $path is missing or empty" }
  }
}

# a slack that no path sets reads as infinite, and is taken as a check that did not run
proc checked_slack {side corner} {
  set value [sta::worst_slack -$side -corner $corner]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$::report_stage: no [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner ($value)"
  }
  return $value
}

# violations at one corner, counted in the report, since sta counts them only over every corner loaded
proc checked_violations {check corner} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -$check -violators -corner $corner -max_count 1000000} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "$::report_stage: report_check_types -$check at $corner: $message" }
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# setup, hold, slew and capacitance at the corners loaded, noted in the report; returns the misses
proc timing_misses {} {
  set misses {}
  set corners [sta::scenes]
  foreach corner $corners {
    set setup [checked_slack max $corner]
    set hold [checked_slack min $corner]
    set slew [checked_violations max_slew $corner]
    set capacitance [checked_violations max_capacitance $corner]
    dict set counts slew $corner $slew
    dict set counts capacitance $corner $capacitance
    note [format "%s: setup %+.1f ps, hold %+.1f ps, %d slew and %d capacitance violations" \
      $corner $setup $hold $slew $capacitance]
    if {$setup < 0} { lappend misses [format "setup at %s: %+.1f ps" $corner $setup] }
    if {$hold < 0} { lappend misses [format "hold at %s: %+.1f ps" $corner $hold] }
    if {$slew} { lappend misses "slew at $corner: $slew pins" }
    if {$capacitance} { lappend misses "capacitance at $corner: $capacitance pins" }
  }

  # the corners' counts against sta's count over all of them
  foreach {check total} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    set each [dict values [dict get $counts $check]]
    if {$total < [tcl::mathfunc::max {*}$each] || $total > [tcl::mathop::+ {*}$each]} {
      error "$::report_stage: $check violations read [join $each " and "] at [join $corners " and "], but $total over all"
    }
  }
  return $misses
}

# the worst hold path, with its start and end, for the run records
proc note_worst_hold {corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
  note [format "worst hold at %s: %+.1f ps, from %s to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc timing_verdict {misses} {
  foreach miss $misses {
    note "FAIL $miss"
  }
  if {[llength $misses]} {
    close $::report
    error "$::report_stage: [llength $misses] misses"
  }
  note pass
  close $::report
}
