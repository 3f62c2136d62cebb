# every flop becomes its scan twin, with the scan enable on SE; chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} { lappend kept "[$inst getName] ($master)" }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {![$inst swapMaster $scan_master]} { error "[$inst getName]: $master could not be replaced" }
  [$inst findITerm SE] connect $scan_enable
  incr replaced
}

# SDFH has only QN, so every chain inverts at each register
puts "scan: $replaced registers replaced by SDFH"
foreach name $kept { puts "scan: no scan twin for $name" }
if {[llength $kept]} { error "scan: [llength $kept] registers have no scan twin" }
