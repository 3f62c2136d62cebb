# every flop becomes its scan twin, with the scan enable on SE; chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { lappend kept "[$inst getName] ($master)" }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]

  # the scan twin has two more pins, so it takes the register's place as a new instance of the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_replaced"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

# SDFH has only QN, so every chain inverts at each register
puts "scan: $replaced registers replaced by SDFH"
foreach name $kept { puts "scan: no scan twin for $name" }
if {[llength $kept]} { error "scan: [llength $kept] registers have no scan twin" }
