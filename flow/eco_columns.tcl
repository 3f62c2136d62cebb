# the ECO moves the bus cells 40 um west, into columns kept empty in both register bands;
# a tap under a hard blockage fails legality, so each row is blocked between its taps
source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

set plan [floorplan_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $plan eco_columns] eco_x0 eco_x1
set column_x0 [expr {round($eco_x0 * $dbu)}]
set column_x1 [expr {round($eco_x1 * $dbu)}]

set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { lappend taps [$inst getBBox] }
}

set blockages 0
foreach band {north_band south_band} {
  lassign [dict get $plan $band] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < round($y0 * $dbu) || [$row_box yMax] > round($y1 * $dbu)} continue
    set cuts {}
    foreach tap $taps {
      if {[$tap yMin] == [$row_box yMin] && [$tap xMax] > $column_x0 && [$tap xMin] < $column_x1} {
        lappend cuts [list [$tap xMin] [$tap xMax]]
      }
    }
    set start $column_x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_x0 cut_x1
      if {$cut_x0 > $start} {
        odb::dbBlockage_create $block $start [$row_box yMin] $cut_x0 [$row_box yMax]
        incr blockages
      }
      set start [expr {max($start, $cut_x1)}]
    }
    if {$start < $column_x1} {
      odb::dbBlockage_create $block $start [$row_box yMin] $column_x1 [$row_box yMax]
      incr blockages
    }
  }
}
puts [format "ECO columns: %.3f to %.3f um, %d blockages around the taps of both bands" $eco_x0 $eco_x1 $blockages]
