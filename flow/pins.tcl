# pins by interface and edge, on tracks, in the order that the top level sees
source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

set plan [floorplan_plan]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
foreach group [dict get $plan pins] {
  lassign $group interface edge layer first pitch ports
  set position $first
  foreach port $ports {
    switch $edge {
      west  { set location [list [expr {$die_x0 + 0.096}] [plan_snap $position 0.012 0.048]]; set size {0.192 0.024} }
      east  { set location [list [expr {$die_x1 - 0.096}] [plan_snap $position 0.012 0.048]]; set size {0.192 0.024} }
      north { set location [list [plan_snap $position 0.012 0.048] [expr {$die_y1 - 0.096}]]; set size {0.024 0.192} }
      south { set location [list [plan_snap $position 0.012 0.048] [expr {$die_y0 + 0.096}]]; set size {0.024 0.192} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
