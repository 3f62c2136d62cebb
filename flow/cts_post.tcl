set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets below a clock net through the tree's buffers and inverters that reach register clock pins
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

proc driver_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 1e12 }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

# each macro clock pin on a leaf buffer of its own, beside the macro's edge, fed from the parent of the nearest
# register leaf, so that it arrives one buffer below that parent as the registers' leaves do; hung directly on the
# nearest register leaf, a memory's clock pin and the wire to it loaded that leaf to 72 ps of clock slew at TT
# against a limit of 60 (runs/route_release.rst)
set macro_index 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set distance [driver_distance $leaf $x $y]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  if {$best eq ""} { error "clock tree: no register leaf below $net_name for $inst_name/$pin_name" }
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "clock tree: leaf driver [$leaf_buffer getName] of $inst_name/$pin_name is no buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  # beside the macro's edge nearest the pin, 1 um out; detailed placement takes it to the nearest free site
  set box [$macro getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -integer -indices $gaps] 0]
  set out [expr {$dbu * 1}]
  switch $side {
    0 { set x [expr {[$box xMin] - $out - [[$leaf_buffer getMaster] getWidth]}] }
    1 { set x [expr {[$box xMax] + $out}] }
    2 { set y [expr {[$box yMin] - $out - [[$leaf_buffer getMaster] getHeight]}] }
    3 { set y [expr {[$box yMax] + $out}] }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$macro_index"]
  set leaf [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s below %s, beside the macro at %.1f %.1f um" $inst_name $pin_name \
    [$buffer getName] [$parent getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr macro_index
}

# bus flops on leaf buffers of their own, midway between their base and ECO columns, so that the
# ECO can move the flops 40 um west without moving a clock cell or changing their clock arrival
set group_size 16
set shift [expr {round($::env(BUS_ECO_SHIFT) * $dbu / 2.0)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed 0
foreach {region_name side} {bus_stage1 north bus_stage2 south} {
  set region [$block findRegion $region_name]
  set box [lindex [$region getBoundaries] 0]
  set flops {}
  foreach inst [$region getRegionInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [lindex [$inst getLocation] 0] $inst] }
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
  set y [expr {$side eq "north" ? [$box yMin] - $row_height : [$box yMax]}]

  for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
    set group [lrange $flops $first [expr {$first + $group_size - 1}]]
    set old_leaf [[[lindex $group 0] findITerm CLK] getNet]
    set old_buffer [[$old_leaf getFirstOutput] getInst]
    # one level above the old leaf, because the 20 um to the midway column made the bus flops 27 ps later than
    # the mean arrival at SS from the old leaf's parent, and 8 ps from one level higher
    set parent_buffer [[[$old_buffer findITerm A] getNet] getFirstOutput]
    set parent [[[$parent_buffer getInst] findITerm A] getNet]
    set x_sum 0
    foreach inst $group { incr x_sum [lindex [$inst getLocation] 0] }

    set name "clkbuf_${region_name}_[expr {$first / $group_size}]"
    set buffer [odb::dbInst_create $block [$old_buffer getMaster] $name]
    set leaf [odb::dbNet_create $block "clknet_${region_name}_[expr {$first / $group_size}]"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach inst $group { [$inst findITerm CLK] connect $leaf }
    $buffer setLocation [expr {$x_sum / [llength $group] - $shift}] $y
    $buffer setPlacementStatus PLACED
  }

  # leaf buffers left without sinks
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "clock tree: [llength $flops] bus flops of $region_name on their own leaf buffers"
}
puts "clock tree: $removed leaf buffers left without sinks removed"

# port budgets follow the tree from here
set ::clock_tree_built 1
source $::env(ASHBURTON_SDC)
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# SLVT cells with slack to spare go to LVT; global routing's repair then takes back what the critical paths need
source $::env(FLOW_SCRIPTS)/vt_share.tcl
report_worst_slack -min
