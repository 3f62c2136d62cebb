set out $::env(BAD_OUT)
file mkdir $out

proc load {path} {
  if {![file readable $path]} { error "measure_bad: $path is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc find_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

# a third of the floorplan's core area added as cells to the synthesized netlist
if {$::env(BAD_KIND) eq "cells"} {
  set floorplan_db [load $::env(BAD_FLOORPLAN_SOURCE)]
  set core [[[$floorplan_db getChip] getBlock] getCoreArea]
  set db [load $::env(BAD_SYNTH_SOURCE)]
  set block [[$db getChip] getBlock]
  set buffer [find_master $db BUFx2_ASAP7_75t_R]
  set count [expr {int(0.33 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight]))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer bad_fill_$index
  }
  odb::write_db $db $out/1_synth.odb
  puts "measure_bad: $count buffers added to the synthesized netlist"
  odb::dbDatabase_destroy $db
  odb::dbDatabase_destroy $floorplan_db

  # every cell on SLVT, and 60,000 more cells
  set db [load $::env(BAD_SOURCE)]
  set block [[$db getChip] getBlock]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
  }
  set tie [find_master $db TIELOx1_ASAP7_75t_SL]
  for {set index 0} {$index < 60000} {incr index} {
    odb::dbInst_create $block $tie bad_tie_$index
  }
  odb::write_db $db $out/layout.odb
  puts "measure_bad: $swapped cells swapped to SLVT and 60000 tie cells added"
} elseif {$::env(BAD_KIND) eq "outline"} {
  # the die and core one row-grid step wider and two taller than the floorplan's
  set db [load $::env(BAD_SOURCE)]
  set block [[$db getChip] getBlock]
  set step [expr {[$block getDbUnitsPerMicron] * 27 / 100}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + $step}] [expr {[$die yMax] + 2 * $step}]]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [expr {[$core yMax] + 2 * $step}]]
  odb::write_db $db $out/2_floorplan.odb
  puts "measure_bad: die widened by one 0.27 um step"
} else {
  # twelve buffers in front of one bus flop's clock pin
  set db [load $::env(BAD_SOURCE)]
  set block [[$db getChip] getBlock]
  set buffer [find_master $db BUFx2_ASAP7_75t_R]
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match u_bus_pipeline/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} { error "no bus flop" }
  set pin [$flop findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  lassign [$flop getLocation] x y
  for {set index 0} {$index < 12} {incr index} {
    set inst [odb::dbInst_create $block $buffer bad_clock_buffer_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block bad_clock_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $pin connect $net
  odb::write_db $db $out/layout.odb
  puts "measure_bad: 12 buffers in front of [$flop getName]/CLK"
}
