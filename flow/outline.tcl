# core outline from the synthesized area with scan flops, unless CORE_AREA and DIE_AREA freeze it
if {![env_var_exists_and_non_empty CORE_AREA]} {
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

  set core_area [expr {($cell_area + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
  set core_width [expr {ceil(sqrt($core_area / $::env(OUTLINE_ASPECT)) / 0.216) * 0.216}]
  set core_height [expr {ceil($core_width * $::env(OUTLINE_ASPECT) / 0.27) * 0.27}]
  set margin 1.08
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
  puts [format "outline: %.0f um2 of cells with %d scan flops, %.0f um2 of macros, core %.3f x %.3f um at %s%%" \
    $cell_area $flops $macro_area $core_width $core_height $::env(OUTLINE_UTILIZATION)]
}
