# floorplan geometry shared by the pin, macro, blockage and check scripts, in microns

proc plan_snap {value origin pitch {rounding round}} {
  return [expr {$origin + [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch}]] * $pitch}]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc floorplan_plan {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_x0 [expr {[$core xMin] / $dbu}]
  set core_y0 [expr {[$core yMin] / $dbu}]
  set core_x1 [expr {[$core xMax] / $dbu}]
  set core_y1 [expr {[$core yMax] / $dbu}]
  set die_x1 [expr {[$die xMax] / $dbu}]
  set die_y1 [expr {[$die yMax] / $dbu}]
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set channel $::env(MACRO_CHANNEL)
  set plan [dict create core [list $core_x0 $core_y0 $core_x1 $core_y1] die [list 0.0 0.0 $die_x1 $die_y1]]

  # through-bus: pins on M5 tracks, register bands along the north and south edges
  set band_height [expr {$::env(BUS_BAND_ROWS) * 0.27}]
  set bus_east [plan_snap [expr {$die_x1 - $::env(BUS_PIN_EAST_GAP)}] 0.012 0.048]
  set bus_west [expr {$bus_east - 255 * $::env(BUS_PIN_PITCH)}]
  set eco_west [expr {$bus_west - $::env(BUS_ECO_SHIFT)}]
  dict set plan band_height $band_height
  dict set plan bus_pins [list $bus_west $bus_east]
  dict set plan north_band [list $core_x0 [expr {$core_y1 - $band_height}] $core_x1 $core_y1]
  dict set plan south_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band_height}]]
  dict set plan eco_columns [list $eco_west $bus_west]
  dict set plan bus_fence [list [expr {$bus_west + 0.2}] [expr {$bus_east + 2.0}]]

  # west edge: history memories either side of the sample pins, tap store at the north end
  lassign [plan_master_size fakeregfile_32x46] hist_width hist_height
  lassign [plan_master_size fakeram7_64x256] tap_width tap_height
  set sample_gap 20.0
  set hist_x_y0 [plan_snap [expr {$middle + $sample_gap / 2}] $core_y0 0.27]
  set hist_y_y1 [plan_snap [expr {$middle - $sample_gap / 2}] $core_y0 0.27]
  dict set plan macro u_hist_x [list $core_x0 $hist_x_y0 MY]
  dict set plan macro u_hist_y [list $core_x0 [expr {$hist_y_y1 - $hist_height}] MY]
  set tap_y1 [plan_snap [expr {$core_y1 - $band_height - $channel}] $core_y0 0.27]
  dict set plan macro u_tap_store [list $core_x0 [expr {$tap_y1 - $tap_height}] MY]

  # east edge: the capture pairs stand either side of the soft-decision pins, the trace below the Y pair;
  # the trace keeps 5 um from the south band where the core is tall enough, and 1 um at least
  lassign [plan_master_size fakeram7_256x32] capture_width capture_height
  lassign [plan_master_size fakeram_256x64] trace_width trace_height
  set data_pitch 0.144
  set soft_gap [expr {50 * $data_pitch + 2.0}]
  set outer_x [expr {$core_x1 - $capture_width}]
  set inner_x [expr {$outer_x - $channel - $capture_width}]
  set band_top [expr {$core_y0 + $band_height}]
  set trace_y0 [expr {$middle - $soft_gap / 2 - $capture_height - $channel - $trace_height}]
  set trace_y0 [plan_snap [expr {max($band_top + 1.0, min($band_top + $channel, $trace_y0))}] $core_y0 0.27 floor]
  set trace_y0 [expr {max($trace_y0, [plan_snap [expr {$band_top + 1.0}] $core_y0 0.27 ceil])}]
  set capture_y_y0 [plan_snap [expr {$trace_y0 + $trace_height + $channel}] $core_y0 0.27]
  set capture_x_y0 [plan_snap [expr {2 * $middle - $capture_y_y0 - $capture_height}] $core_y0 0.27]
  if {$capture_x_y0 - $capture_y_y0 - $capture_height < $soft_gap} {
    error "the core is too short for the east-edge macros and the soft-decision pins (pairs at $capture_y_y0 and $capture_x_y0)"
  }
  dict set plan macro u_trace [list [expr {$core_x1 - $trace_width}] $trace_y0 R0]
  dict set plan macro u_cap_pre_y [list $inner_x $capture_y_y0 R0]
  dict set plan macro u_cap_post_y [list $outer_x $capture_y_y0 R0]
  dict set plan macro u_cap_pre_x [list $inner_x $capture_x_y0 R0]
  dict set plan macro u_cap_post_x [list $outer_x $capture_x_y0 R0]

  # the macros' signal pins are 24 nm squares on M4, so each macro stands on the M4 track pitch;
  # half a pitch off, a pin falls between two tracks and the detailed router cannot reach it
  dict for {role place} [dict get $plan macro] {
    lassign $place x y orient
    dict set plan macro $role [list $x [plan_snap $y 0.0 0.048] $orient]
  }

  # pin groups: edge, layer, first position, pitch (positive runs north or east), ports
  set sample_ports [list sample_frame sample_valid]
  for {set bit 47} {$bit >= 0} {incr bit -1} { lappend sample_ports "sample_data\[$bit\]" }
  set soft_ports [list soft_frame soft_valid]
  for {set bit 47} {$bit >= 0} {incr bit -1} { lappend soft_ports "soft_data\[$bit\]" }
  set mgmt_in_ports [list mgmt_in_last mgmt_in_valid]
  set mgmt_out_ports [list mgmt_out_last mgmt_out_valid]
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend mgmt_in_ports "mgmt_in_data\[$bit\]"
    lappend mgmt_out_ports "mgmt_out_data\[$bit\]"
  }
  set scan_in_ports [list test_mode scan_en]
  set scan_out_ports {}
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend scan_in_ports "scan_in\[$bit\]"
    lappend scan_out_ports "scan_out\[$bit\]"
  }
  set bus_in_ports {}
  set bus_out_ports {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend bus_in_ports "fec_bus_in\[$bit\]"
    lappend bus_out_ports "fec_bus_out\[$bit\]"
  }
  set side_pitch 0.288
  set sample_top [expr {$middle + 0.5 * $data_pitch * [llength $sample_ports]}]
  set soft_top [expr {$middle + 0.5 * $data_pitch * [llength $soft_ports]}]
  set hist_y_y0 [expr {$hist_y_y1 - $hist_height}]
  set pins {}
  lappend pins [list samples west M4 $sample_top -$data_pitch $sample_ports]
  lappend pins [list core_clock west M4 [expr {$hist_y_y1 - 1.0}] -$side_pitch {core_clk core_rst_n}]
  lappend pins [list management_in west M4 [expr {$hist_y_y0 - 3.0}] -$side_pitch [concat mgmt_clk mgmt_rst_n $mgmt_in_ports]]
  lappend pins [list scan_in west M4 [expr {$hist_y_y0 - 10.0}] -$side_pitch $scan_in_ports]
  lappend pins [list soft_decisions east M4 $soft_top -$data_pitch $soft_ports]
  set north_free [expr {$core_y1 - $band_height - 3.0}]
  lappend pins [list management_out east M4 $north_free -$side_pitch $mgmt_out_ports]
  lappend pins [list scan_out east M4 [expr {$north_free - 5.0}] -$side_pitch $scan_out_ports]
  lappend pins [list bus_in north M5 $bus_west $::env(BUS_PIN_PITCH) $bus_in_ports]
  lappend pins [list bus_out south M5 $bus_west $::env(BUS_PIN_PITCH) $bus_out_ports]
  dict set plan pins $pins
  return $plan
}

# the macro instance whose path holds the role's wrapper name
proc plan_find_macro {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[lsearch -exact [split [$inst getName] "/."] $role] >= 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $role, found [llength $found]"
  }
  return [lindex $found 0]
}
