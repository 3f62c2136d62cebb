set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database [setting MEASURE_DB]
set stage [setting MEASURE_STAGE [file rootname [file tail $database]]]
set part [setting MEASURE_PART all]

# clock arrivals of one corner, in a session of its own
if {$part in {slow fast}} {
  set corner $part
  proc result {key value} { puts [format "RESULT %s %.1f" $key $value] }
  proc unmeasured {key reason} { puts "UNMEASURED $key $reason" }
  proc note {key text} { puts "NOTE $key $text" }
  set keys [list core_clk_skew_$corner core_clk_skew_macros_$corner bus_arrival_$corner]

  set libraries [setting MEASURE_[string toupper $corner]_LIBS]
  if {![llength $libraries]} {
    foreach key $keys { unmeasured $key "no Liberty files given for the $corner corner" }
    exit 0
  }
  foreach library $libraries {
    if {![file readable $library]} {
      foreach key $keys { unmeasured $key "Liberty file $library of the $corner corner is missing" }
      exit 0
    }
    read_liberty $library
  }
  read_db $database
  set block [ord::get_db_block]

  # A built tree leaves only buffers, inverters and gates on the port net; before the
  # tree the port net reaches the register clock pins itself.
  set port [$block findBTerm core_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    foreach key $keys { unmeasured $key "the database has no core_clk port net" }
    exit 0
  }
  set direct 0
  set buffers 0
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      incr direct
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set tree [expr {$direct == 0 && $buffers > 0}]

  if {$tree} { set ::clock_tree_built 1 }
  source [setting MEASURE_SDC $root/constraints/func.sdc]
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [setting MEASURE_PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  }
  source $root/flow/parasitics.tcl

  if {!$tree} {
    set reason "no clock tree: the core_clk port net reaches $direct register and macro clock pins directly, so the clocks are ideal and not propagated"
    foreach key $keys { unmeasured $key $reason }
    exit 0
  }
  set_propagated_clock [all_clocks]
  if {![get_property [get_clocks core_clk] is_propagated]} {
    foreach key $keys { unmeasured $key "core_clk is not propagated after set_propagated_clock" }
    exit 0
  }

  # parasitics
  set spef [setting MEASURE_SPEF_[string toupper $corner] [setting MEASURE_SPEF]]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      foreach key $keys { unmeasured $key "SPEF $spef is missing" }
      exit 0
    }
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  foreach key $keys { note $key "$corner corner, parasitics $parasitics, func constraints" }

  # Each pin takes the mean of its early and late rise arrival, so the OCV derates of
  # the constraints cancel and the figures are the nominal tree delays.
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    return [expr {($early + $late) / 2.0}]
  }

  set macro_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macro_masters [$master getName] } }
  }
  set registers {}
  set macros {}
  set blind {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    set time [arrival $pin]
    if {$time eq ""} { lappend blind [get_full_name $pin]; continue }
    lappend registers [list $time [get_full_name $pin]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set time [arrival $pin]
      if {$time eq ""} { lappend blind [get_full_name $pin]; continue }
      lappend macros [list $time [get_full_name $pin]]
    }
  }
  if {[llength $blind]} {
    foreach key $keys { unmeasured $key "[llength $blind] clock pins have no arrival, first [lindex $blind 0]" }
    exit 0
  }
  if {[llength $registers] < 2} {
    foreach key $keys { unmeasured $key "core_clk reaches [llength $registers] register clock pins" }
    exit 0
  }

  # skew over the registers, then with the macro clock pins
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  result core_clk_skew_$corner [expr {$latest - $earliest}]
  note core_clk_skew_$corner [format "%d register clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
    [llength $registers] $earliest $earliest_pin $latest $latest_pin]

  if {![llength $macros]} {
    unmeasured core_clk_skew_macros_$corner "no macro clock pin carries core_clk"
  } else {
    set macros [lsort -real -index 0 $macros]
    lassign [lindex $macros 0] macro_earliest macro_earliest_pin
    lassign [lindex $macros end] macro_latest macro_latest_pin
    result core_clk_skew_macros_$corner [expr {max($latest, $macro_latest) - min($earliest, $macro_earliest)}]
    note core_clk_skew_macros_$corner [format "%d macro clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
      [llength $macros] $macro_earliest $macro_earliest_pin $macro_latest $macro_latest_pin]

    # each macro's clock against the registers that drive its inputs, which sets the hold repair at them
    source $root/flow/clock_arrivals.tcl
    foreach entry $macros {
      set pin [lindex $entry 1]
      set macro [$block findInst [file dirname $pin]]
      set offset [expr {[lindex $entry 0] - [driving_register_arrival $macro [file tail $pin] arrival]}]
      note core_clk_skew_macros_$corner [format "%s at %.1f ps, %+.1f ps from its data registers" $pin [lindex $entry 0] $offset]

      # the clock gate of the memory wrapper behind the macro's leaf buffer, and its enable's checks
      set driver [[[$macro findITerm [file tail $pin]] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer_input [[$driver getInst] findITerm A]
      if {$buffer_input eq "NULL" || [$buffer_input getNet] eq "NULL"} continue
      set gate_output [[$buffer_input getNet] getFirstOutput]
      if {$gate_output eq "NULL" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} continue
      set enable [get_pins [[$gate_output getInst] getName]/ENA]
      set slacks {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to $enable -path_delay $delay] 0]
        lappend slacks [expr {$path eq "" ? "untimed" : [format "%+.1f ps" [get_property $path slack]]}]
      }
      note core_clk_skew_macros_$corner [format "  its gate %s: enable setup %s, hold %s" \
        [[$gate_output getInst] getName] {*}$slacks]
    }
  }

  # through-bus flops against the mean of every register
  set total 0.0
  foreach entry $registers { set total [expr {$total + [lindex $entry 0]}] }
  set mean [expr {$total / [llength $registers]}]
  set bus {}
  foreach entry $registers {
    if {[string match u_bus_pipeline/* [lindex $entry 1]]} { lappend bus $entry }
  }
  set expected 512
  if {[llength $bus] != $expected} {
    unmeasured bus_arrival_$corner "found [llength $bus] register clock pins under u_bus_pipeline, expected $expected"
  } else {
    set worst 0.0
    set worst_pin ""
    foreach entry $bus {
      lassign $entry time name
      if {abs($time - $mean) >= $worst} { set worst [expr {abs($time - $mean)}]; set worst_pin $name; set worst_time $time }
    }
    result bus_arrival_$corner $worst
    note bus_arrival_$corner [format "%d bus flops, mean of all registers %.1f ps, worst %.1f ps at %s" \
      [llength $bus] $mean $worst_time $worst_pin]
  }
  exit 0
}

# targets
proc target {key default} {
  return [setting MEASURE_TARGET_[string toupper $key] $default]
}
set utilization_target [target utilization 46]
set utilization_tolerance [setting MEASURE_UTILIZATION_TOLERANCE 0.5]
set slvt_target [target slvt_share 35]
set skew_target [target core_clk_skew 80]
set bus_target [target bus_arrival 25]
# the planned size of the specification (Sizing), which the routed count must stay within 10% of
set instance_plan [target instances 64000]
set instance_low [expr {round(0.9 * $instance_plan)}]
set instance_high [expr {round(1.1 * $instance_plan)}]
set instance_target "${instance_low}..${instance_high}"

# results: key, figure, target text, pass, unit
set results {}
set notes {}
proc record {key value unit target_text pass} {
  lappend ::results [list $key $value $unit $target_text $pass]
}
proc unmeasured {key target_text reason} {
  lappend ::results [list $key "" "" $target_text 0]
  lappend ::notes [list $key "not measured: $reason"]
}
proc note {key text} { lappend ::notes [list $key $text] }

proc open_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { error "$path holds no block" }
  return $db
}

proc area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps, fill and decap are physical only; every other instance that is not a macro is a standard cell.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set floorplan [setting MEASURE_FLOORPLAN_DB [file join [file dirname $database] 2_floorplan.odb]]
set synthesis [setting MEASURE_SYNTH_DB [file join [file dirname $floorplan] 1_synth.odb]]
set utilization_text "${utilization_target}±${utilization_tolerance}%"
source [file join $root flow outline_rule.tcl]

# utilization: synthesized cells, each register at the size of its scan twin, and macros over the floorplan's core
if {![file readable $floorplan] || ![file readable $synthesis]} {
  unmeasured utilization $utilization_text "floorplan database $floorplan or synthesized database $synthesis is missing"
  unmeasured outline "=rule" "floorplan database $floorplan or synthesized database $synthesis is missing"
} elseif {[catch {open_database $floorplan} floorplan_db] || [catch {open_database $synthesis} synthesis_db]} {
  unmeasured utilization $utilization_text "floorplan database $floorplan or synthesized database $synthesis can't be read"
  unmeasured outline "=rule" "floorplan database $floorplan or synthesized database $synthesis can't be read"
} else {
  set core [[[$floorplan_db getChip] getBlock] getCoreArea]
  set floorplan_dbu [[[$floorplan_db getChip] getBlock] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $floorplan_dbu / $floorplan_dbu}]
  set block [[$synthesis_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set tie_area 0.0
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master $dbu]}]
      continue
    }
    if {[physical_only $master]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set twin [$synthesis_db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
      if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
      set master $twin
      incr scan
    }
    set cell_area [expr {$cell_area + [area $master $dbu]}]
    if {[string match CORE_TIE* [$master getType]]} { set tie_area [expr {$tie_area + [area $master $dbu]}] }
  }
  # the die that the outline rule gives for this netlist, against the floorplan's
  set die [[[$floorplan_db getChip] getBlock] getDieArea]
  set die_width [format %.2f [expr {double([$die dx]) / $floorplan_dbu}]]
  set rule_width [outline_rule_width $cell_area $macro_area $utilization_target]
  record outline $die_width "" "=${rule_width}" [expr {$die_width == $rule_width}]
  note outline [format "die %.2f x %.2f um, where %.0f um2 of cells and %.0f um2 of macros at %s%% give %s um" \
    $die_width [expr {double([$die dy]) / $floorplan_dbu}] $cell_area $macro_area $utilization_target $rule_width]

  if {$core_area <= 0} {
    unmeasured utilization $utilization_text "the floorplan has no core area"
  } else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    record utilization [format %.2f $utilization] % $utilization_text \
      [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
    note utilization [format "%s: %.0f um2 of synthesized cells with %d registers at their scan twins' size (%.0f um2 of tie cells), %.0f um2 of macros, core %.0f um2 in %s" \
      [file tail $synthesis] $cell_area $scan $tie_area $macro_area $core_area [file tail $floorplan]]
  }
  odb::dbDatabase_destroy $floorplan_db
  odb::dbDatabase_destroy $synthesis_db
}

# cells of the measured database
if {![file readable $database]} {
  unmeasured slvt_share "<=${slvt_target}%" "database $database is missing"
  unmeasured instances $instance_target "database $database is missing"
} elseif {[catch {open_database $database} measured_db]} {
  unmeasured slvt_share "<=${slvt_target}%" "database $database can't be read: $measured_db"
  unmeasured instances $instance_target "database $database can't be read: $measured_db"
} else {
  set block [[$measured_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set macros 0
  set physical 0
  set cells 0
  set cell_area 0.0
  set flavours {}
  set flavour_area {}
  foreach inst [$block getInsts] {
    incr total
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros; continue }
    if {[physical_only $master]} { incr physical; continue }
    incr cells
    set flavour [expr {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag] ? $tag : "other"}]
    dict incr flavours $flavour
    dict set flavour_area $flavour [expr {([dict exists $flavour_area $flavour] ? [dict get $flavour_area $flavour] : 0.0) + [area $master $dbu]}]
    set cell_area [expr {$cell_area + [area $master $dbu]}]
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  set state [expr {$routed ? "routed" : "not routed"}]

  if {$cells == 0} {
    unmeasured slvt_share "<=${slvt_target}%" "$database has no standard cells"
  } else {
    set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
    set slvt_area [expr {[dict exists $flavour_area SL] ? [dict get $flavour_area SL] : 0.0}]
    set share [expr {100.0 * $slvt / $cells}]
    record slvt_share [format %.1f $share] % "<=${slvt_target}%" [expr {$share <= $slvt_target}]
    set counts {}
    foreach flavour [lsort [dict keys $flavours]] { lappend counts "$flavour [dict get $flavours $flavour]" }
    note slvt_share [format "%d SLVT of %d standard cells (%s), %.1f%% of their area; taps, fill and decap left out" \
      $slvt $cells [join $counts ", "] [expr {100.0 * $slvt_area / $cell_area}]]
  }

  set instances [expr {$cells + $macros}]
  record instances $instances "" $instance_target [expr {$instances >= $instance_low && $instances <= $instance_high}]
  note instances "$cells standard cells and $macros macros of $total instances, $physical taps, fill and decap left out, in [file tail $database], which is $state"
  odb::dbDatabase_destroy $measured_db
}

# clock arrivals, one corner a session
set out [setting MEASURE_OUT [file join $root build measure $stage]]
file mkdir $out
foreach corner {slow fast} {
  set keys [list core_clk_skew_$corner core_clk_skew_macros_$corner bus_arrival_$corner]
  set log [file join $out timing_$corner.log]
  set found {}
  if {$corner ni [setting MEASURE_CORNERS {slow fast}]} {
    foreach key $keys { dict set found $key [list reason "the $corner corner is left out by MEASURE_CORNERS"] }
  } elseif {[file readable $database]} {
    set ::env(MEASURE_PART) $corner
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit $script >& $log} failure]
    unset ::env(MEASURE_PART)
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
      if {[regexp {^RESULT (\S+) (\S+)$} $line -> key value]} {
        dict set found $key [list value $value]
      } elseif {[regexp {^UNMEASURED (\S+) (.*)$} $line -> key reason]} {
        dict set found $key [list reason $reason]
      } elseif {[regexp {^NOTE (\S+) (.*)$} $line -> key text]} {
        note $key $text
      }
    }
  }
  foreach key $keys {
    set limit [expr {[string match bus_* $key] ? $bus_target : $skew_target}]
    if {[dict exists $found $key value]} {
      set value [dict get $found $key value]
      record $key $value ps "<=${limit}ps" [expr {$value <= $limit}]
    } elseif {[dict exists $found $key reason]} {
      unmeasured $key "<=${limit}ps" [dict get $found $key reason]
    } elseif {![file readable $database]} {
      unmeasured $key "<=${limit}ps" "database $database is missing"
    } else {
      unmeasured $key "<=${limit}ps" "the $corner session gave no figure (exit status $status), see $log"
    }
  }
}

# known misses
set misses_file [setting MEASURE_MISSES $root/tb/pending]
set listed {}
set misses_error ""
if {![file readable $misses_file]} {
  set misses_error "misses file $misses_file is missing"
} else {
  set channel [open $misses_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
      set misses_error "$misses_file: a row needs a key and a reason: $line"
      break
    }
    lappend listed $pattern $reason
  }
  close $channel
}
if {$misses_error ne ""} { set listed {} }

proc listed_reason {key} {
  foreach {pattern reason} $::listed {
    if {[string match $pattern $key]} { return $reason }
  }
  return ""
}

# report
set report [file join $out measure.txt]
set channel [open $report w]
set passed 0
set known 0
set unknown 0
puts $channel "measurements of $stage, [file tail $database]"
foreach entry $results {
  lassign $entry key value unit target_text pass
  set figure [expr {$value eq "" ? "unmeasured" : "$value$unit"}]
  if {$pass} {
    set verdict PASS
    incr passed
    if {[listed_reason $key] ne ""} { note $key "listed as a known miss but passes, so its row can go" }
  } elseif {[set reason [listed_reason $key]] ne "" && $value ne ""} {
    set verdict "MISS (listed)"
    incr known
    note $key "listed: $reason"
  } else {
    set verdict MISS
    incr unknown
    if {$reason ne ""} { note $key "listed, but a measurement that can't be made fails all the same" }
  }
  set lines [list "$key $figure $target_text $verdict"]
  foreach entry $notes {
    if {[lindex $entry 0] eq $key} { lappend lines "  [lindex $entry 1]" }
  }
  foreach line $lines {
    puts $line
    puts $channel $line
  }
}
set summary "measure: $passed pass, [expr {$known + $unknown}] miss ($known listed), report $report"
if {$misses_error ne ""} { set summary "measure: $misses_error, so no miss counts as listed\n$summary" }
puts $summary
puts $channel $summary
close $channel
exit [expr {$unknown > 0 || $misses_error ne ""}]
