# scan chains by clock domain, stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 32
set chain_limit 500

# the clock port behind a register, through clock gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc output_net {inst name} {
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$name"]
    $iterm connect $net
  }
  return $net
}

# a point just inside the core, beside a pin
proc inside_core {box} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

# a cell that drives nothing, and then whatever drove only it
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { return }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
    if {[llength [$net getITerms]] == 1} { remove_unloaded [$driver getInst] }
  }
}

# whether register first feeds the data input of register second through at most three cells
proc feeds {first second} {
  set target [[$first findITerm QN] getNet]
  set frontier [list [[$second findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $target} { return 1 }
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] isBlock]} continue
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return 0
}

# synchronizer instances, from the module names of the hierarchical netlist
set sync_paths {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\?(?:sync_2ff|reset_sync)\$[^.]+\.(\S+?)\s*\(} $line -> path]} {
    lappend sync_paths [string map {. /} $path]
  }
}
close $netlist

# registers by clock domain; the two stages of a synchronizer stay together, first stage first,
# so that a chain never ends on a first stage and a first stage feeds only its second
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers $inst }
}
set in_sync [dict create]
foreach path $sync_paths {
  set stages {}
  foreach inst $registers {
    if {[string first "$path/" [$inst getName]] == 0} { lappend stages $inst }
  }
  if {[llength $stages] != 2} { error "scan: synchronizer $path has [llength $stages] registers, not 2" }
  lassign $stages first second
  if {[feeds $second $first]} { lassign [list $second $first] first second }
  if {![feeds $first $second]} { error "scan: the stages of $path are not in series" }
  dict set in_sync $first [list $first $second]
  dict set in_sync $second {}
}

set units [dict create]
set flop_count [dict create]
foreach inst $registers {
  if {[dict exists $in_sync $inst]} {
    set members [dict get $in_sync $inst]
    if {![llength $members]} continue
  } else {
    set members [list $inst]
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { error "scan: no clock port found behind [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
  dict incr flop_count $domain [llength $members]
}

# chains shared out by register count, at least one for each domain
set total [tcl::mathop::+ {*}[dict values $flop_count]]
set ranked {}
dict for {domain count} $flop_count { lappend ranked [list $count $domain] }
set domains [lmap entry [lsort -integer -decreasing -index 0 $ranked] { lindex $entry 1 }]
set chains_left $chain_count
set shares [dict create]
foreach domain [lrange $domains 1 end] {
  set share [expr {max(1, round($chain_count * double([dict get $flop_count $domain]) / $total))}]
  dict set shares $domain $share
  incr chains_left -$share
}
dict set shares [lindex $domains 0] $chains_left

# each domain in strips from north to south, each strip ordered west to east
set chains {}
foreach domain $domains {
  set share [dict get $shares $domain]
  set count [dict get $flop_count $domain]
  set length [expr {int(ceil(double($count) / $share))}]
  if {$length >= $chain_limit} { error "scan: $domain needs chains of $length registers" }
  set strip {}
  set placed 0
  set strips {}
  foreach unit [lsort -integer -decreasing -index 1 [dict get $units $domain]] {
    lappend strip $unit
    incr placed [llength [lindex $unit 2]]
    if {$placed >= ([llength $strips] + 1) * double($count) / $share} {
      lappend strips $strip
      set strip {}
    }
  }
  if {[llength $strip]} { lappend strips $strip }
  foreach strip $strips {
    set members {}
    set y_sum 0
    foreach unit [lsort -integer -index 0 $strip] {
      lappend members {*}[lindex $unit 2]
      incr y_sum [lindex $unit 1]
    }
    lappend chains [list [expr {$y_sum / [llength $strip]}] $domain $members]
  }
}
if {[llength $chains] > $chain_count} { error "scan: [llength $chains] chains for $chain_count ports" }

# the constraints time each scan port against the clock of its chain, and name the ports of the management
# domain's chains; the other chains take the other ports
set sdc [open $::env(ASHBURTON_SDC)]
set mgmt_ports ""
while {[gets $sdc line] >= 0} {
  regexp {^set mgmt_scan_chains \{([0-9 ]+)\}} $line -> mgmt_ports
}
close $sdc
if {$mgmt_ports eq ""} { error "scan: $::env(ASHBURTON_SDC) names no scan ports for the management chains" }

# within each domain, scan ports from north to south, matched to the chains in the same order
set matched {}
foreach domain $domains {
  set ports {}
  for {set index 0} {$index < $chain_count} {incr index} {
    if {($index in $mgmt_ports) != ($domain eq "mgmt_clk")} continue
    set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    lappend ports [list [[$pin getBBox] yMin] $index]
  }
  set domain_chains {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $domain} { lappend domain_chains $chain }
  }
  if {[llength $domain_chains] != [llength $ports]} {
    error "scan: $domain has [llength $domain_chains] chains and [llength $ports] scan ports in the constraints"
  }
  foreach chain [lsort -integer -decreasing -index 0 $domain_chains] port [lsort -integer -decreasing -index 0 $ports] {
    lappend matched [list $chain $port]
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach pair $matched {
  lassign $pair chain port
  set index [lindex $port 1]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  if {$chain eq ""} {
    error "scan: scan_in\[$index\] has no chain"
  }
  lassign $chain y domain members
  set first [lindex $members 0]
  set last [lindex $members end]

  # port buffers at the pins
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
  lassign [inside_core [[$block findBTerm "scan_in\[$index\]"] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $scan_in
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm Y] connect $net

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # the output port's buffer takes the place of the constant that the RTL ties the port to
  set old_net [$scan_out_port getNet]
  set old_driver [$old_net getFirstOutput]
  if {$old_driver ne "NULL"} {
    $old_driver disconnect
    remove_unloaded [$old_driver getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
  lassign [inside_core [$scan_out_port getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old_net

  puts $report [format "scan_in\[%d\] %-10s %4d registers  %s ... %s" $index $domain [llength $members] \
    [$first getName] [$last getName]]
}
close $report
global_connect
puts "scan: [llength $chains] chains over [llength $registers] registers, [join [lmap domain $domains { format {%s %d} $domain [dict get $flop_count $domain] }] {, }]"
