# macros by master and wrapper, placed and fixed from the floorplan plan
source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

set plan [floorplan_plan]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {role place} [dict get $plan macro] {
  lassign $place x y orient
  set inst [plan_find_macro $role]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-14s %-18s at %8.3f %8.3f %s" $role [[$inst getMaster] getName] $x $y $orient]
}
