# block outline: the die is twice as tall as wide, exactly, on the 0.054 um site and 0.27 um row grid, with the
# core 1.08 um inside it on every side; so the die width is a multiple of 0.27 um (20 sites and 8 rows of margin
# leave that condition to the width alone)
# CORE_AREA and DIE_AREA freeze the outline once the RTL is frozen; without them the outline is the smallest
# such die whose core holds the synthesized area with scan flops at OUTLINE_UTILIZATION
set margin 1.08

proc outline_check {die_area core_area margin} {
  lassign $die_area x0 y0 x1 y1
  lassign $core_area cx0 cy0 cx1 cy1
  set width [expr {round(($x1 - $x0) * 1000)}]
  set height [expr {round(($y1 - $y0) * 1000)}]
  if {$x0 != 0 || $y0 != 0 || $height != 2 * $width || $width % 270} {
    error "outline: die $die_area is not twice as tall as wide on the 0.27 um grid"
  }
  foreach inner [list $cx0 $cy0 [expr {$x1 - $cx1}] [expr {$y1 - $cy1}]] {
    if {round($inner * 1000) != round($margin * 1000)} {
      error "outline: core $core_area is not $margin um inside the die $die_area"
    }
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # count each flop at the size of its scan twin
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# the smallest 2:1 die whose core holds the cells at the target utilization
source $::env(FLOW_SCRIPTS)/outline_rule.tcl
set width [outline_rule_width $cell_area $macro_area $::env(OUTLINE_UTILIZATION)]
set derived_die [list 0 0 $width [expr {2 * $width}]]
set derived_core [list $margin $margin [expr {$width - $margin}] [expr {2 * $width - $margin}]]
puts [format "outline: %.0f um2 of cells with %d scan flops, %.0f um2 of macros; at %s%% the die is %.2f x %.2f um" \
  $cell_area $flops $macro_area $::env(OUTLINE_UTILIZATION) $width [expr {2 * $width}]]

if {![env_var_exists_and_non_empty CORE_AREA]} {
  set ::env(DIE_AREA) [join [lmap value $derived_die { format %.3f $value }]]
  set ::env(CORE_AREA) [join [lmap value $derived_core { format %.3f $value }]]
} else {
  puts "outline: frozen at die $::env(DIE_AREA), core $::env(CORE_AREA)"

  # a frozen outline must be the rule's die for this netlist; only a planning run may place it elsewhere
  set frozen_width [format %.2f [expr {[lindex $::env(DIE_AREA) 2] - [lindex $::env(DIE_AREA) 0]}]]
  if {$frozen_width != $width} {
    if {[env_var_exists_and_non_empty OUTLINE_PLANNING]} {
      puts "outline: planning run, the frozen die is $frozen_width um wide where the rule gives $width um"
    } else {
      error "outline: the frozen die is $frozen_width um wide, and the rule gives $width um for this netlist"
    }
  }
}
outline_check $::env(DIE_AREA) $::env(CORE_AREA) $margin
