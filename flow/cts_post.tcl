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

# each memory clock gate beside its macro's clock pin, in the place of a leaf buffer, fed from the parent of the
# nearest register leaf, so that the macro is clocked about as the registers are; a leaf buffer of its own
# follows the gate, because a macro clock pin takes 25 fF and an ICGx1 gives about 240 ps of slew into that at
# TT against the limit of 60 (the largest ICG, ICGx5, about 100), and the gate then drives only the buffer
# a clock pin hung directly on the nearest register leaf loaded that leaf to 72 ps of clock slew at TT
# (runs/route_release.rst)
set gate_levels {}
set macro_index 0
foreach entry $::memory_clock_gates {
  lassign $entry gate_name macro_name pin_name net_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set distance [driver_distance $leaf $x $y]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  if {$best eq ""} { error "clock tree: no register leaf below $net_name for $gate_name" }
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "clock tree: leaf driver [$leaf_buffer getName] of $gate_name is no buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set grandparent NULL
  set parent_driver [$parent getFirstOutput]
  if {$parent_driver ne "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    set grandparent [[[$parent_driver getInst] findITerm A] getNet]
  }

  # buffer beside the macro's edge nearest the pin, 1 um out, and the gate beside the buffer; detailed
  # placement takes both to the nearest free sites
  set buffer_master [$leaf_buffer getMaster]
  set box [$macro getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -integer -indices $gaps] 0]
  set out [expr {$dbu * 1}]
  set gate_x $x
  set gate_y $y
  switch $side {
    0 {
      set x [expr {[$box xMin] - $out - [$buffer_master getWidth]}]
      set gate_x [expr {$x - [[$gate getMaster] getWidth]}]
      set gate_y $y
    }
    1 {
      set x [expr {[$box xMax] + $out}]
      set gate_x [expr {$x + [$buffer_master getWidth]}]
      set gate_y $y
    }
    2 {
      set y [expr {[$box yMin] - $out - [$buffer_master getHeight]}]
      set gate_x $x
      set gate_y [expr {$y - [[$gate getMaster] getHeight]}]
    }
    3 {
      set y [expr {[$box yMax] + $out}]
      set gate_x $x
      set gate_y [expr {$y + [$buffer_master getHeight]}]
    }
  }
  set gated [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$macro_index"]
  set leaf [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $leaf setSigType CLOCK
  $gated setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  lappend gate_levels [list $gate $macro $pin_name $parent $grandparent]
  puts [format "clock tree: %s and %s for %s/%s below %s, beside the macro at %.1f %.1f um" $gate_name \
    [$buffer getName] $macro_name $pin_name [$parent getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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

  # every group of the region hangs on one tree net: the one two levels above the old leaves of most of the
  # region's flops, since the buffer ahead of the old leaf moved the bus flops 27 ps later than the mean arrival
  # at SS and one level higher 8 ps. Taken from each group's first flop, one group of 16 in run release_2_0
  # (clknet_bus_stage2_11) hung on another branch, 10 to 15 ps earlier than the region's other 15 groups, and
  # the ECO revision then clocked it 27.8 ps before the mean at SS, against 25 (runs/release_2_0.rst).
  set taps [dict create]
  foreach inst $flops {
    set old_buffer [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$old_buffer eq "NULL"} { error "clock tree: [$inst getName] has no clock driver" }
    set parent_driver [[[[$old_buffer getInst] findITerm A] getNet] getFirstOutput]
    if {$parent_driver eq "NULL"} { error "clock tree: the leaf of [$inst getName] has no parent" }
    set tap [[[$parent_driver getInst] findITerm A] getNet]
    dict incr taps [$tap getName]
  }
  set parent_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $taps] 0]
  set parent [$block findNet $parent_name]
  puts "clock tree: bus flops of $region_name below [dict size $taps] tree nets, their groups hang on $parent_name ([dict get $taps $parent_name] flops)"

  for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
    set group [lrange $flops $first [expr {$first + $group_size - 1}]]
    set old_leaf [[[lindex $group 0] findITerm CLK] getNet]
    set old_buffer [[$old_leaf getFirstOutput] getInst]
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

# A macro clocked later than the registers that drive its inputs needs hold buffers on every input, and a
# late trace memory held the last hold miss of release 1.0 (58 ps after its data registers). Each gate is
# timed below its leaf's parent and one level higher, at the slow corner with placement parasitics, and keeps
# the level at which the macro's clock arrives nearest the mean arrival of the registers that drive the
# macro's inputs.
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl

proc clock_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} { error "clock tree: no clock arrival at [get_full_name $pin]" }
  return $time
}

proc gate_offsets {gate_levels} {
  estimate_parasitics -placement
  set offsets {}
  foreach entry $gate_levels {
    lassign $entry gate macro pin_name
    set macro_pin [get_pins [$macro getName]/$pin_name]
    lappend offsets [expr {[clock_arrival $macro_pin] - [driving_register_arrival $macro $pin_name clock_arrival]}]
  }
  return $offsets
}

set lower [gate_offsets $gate_levels]
foreach entry $gate_levels {
  lassign $entry gate macro pin_name parent grandparent
  if {$grandparent ne "NULL"} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $grandparent
  }
}
set higher [gate_offsets $gate_levels]
foreach entry $gate_levels offset_lower $lower offset_higher $higher {
  lassign $entry gate macro pin_name parent grandparent
  set level higher
  if {$grandparent eq "NULL" || abs($offset_lower) <= abs($offset_higher)} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $parent
    set level lower
  }
  puts [format "clock tree: %s/%s clocked %.1f ps after its data registers below the leaf's parent, %.1f ps one level higher; the gate stays %s" \
    [$macro getName] $pin_name $offset_lower $offset_higher $level]
}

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
