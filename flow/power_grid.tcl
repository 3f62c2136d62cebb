source $::env(FLOW_SCRIPTS)/floorplan_plan.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the tile's supply pins on the M8 straps
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# a second set of M5 straps halves the pitch over the multiplier field, between the west and east macros
set plan [floorplan_plan]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set field_x0 [expr {[lindex [dict get $plan macro u_tap_store] 0] + [lindex [plan_master_size fakeram7_64x256] 0] + 2.0}]
set field_x1 [expr {[lindex [dict get $plan macro u_cap_pre_x] 0] - 2.0}]
set field_offset [expr {0.3 + 2.7 + 5.4 * ceil(($field_x0 - $core_x0 - 3.0) / 5.4)}]
set field_straps [expr {int(($field_x1 - $core_x0 - $field_offset) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $field_offset \
  -number_of_straps $field_straps

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 at half the M7 pitch: at 21.6 um the west-edge history memory saw 2.84% on VSS through the M7 straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between V6 cuts, and pdngen's own arrays leave 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# macros: M5 straps over their M4 supply pins, joined to the M6 straps above
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
