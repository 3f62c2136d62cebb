# the global placer does not hold the through-bus cells to their regions, so they are spread over the rows
# of their band here, each at its own column, and the detailed placer legalizes them inside the region
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the port buffers come after the floorplan, so they join the band of their register here; left to the
# placer, they sat in the middle of the die and stretched each bus bit over twice its height
set joined 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match {fec_bus_in*} $port]} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1} break
      set inst [lindex $loads 0]
      if {[$inst getRegion] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
      [$block findRegion bus_stage1] addInst $inst
      incr joined
      set net [[$inst findITerm Y] getNet]
    }
  } elseif {[string match {fec_bus_out*} $port]} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[$inst getRegion] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
      [$block findRegion bus_stage2] addInst $inst
      incr joined
      set net [[$inst findITerm A] getNet]
    }
  }
}
puts "bus bands: $joined port buffers joined their register's band"

# bus input delay cells
# The first stage is clocked about 40 ps after the port's reference register at FF, so each bus input needs
# about 50 ps of hold delay, which repair gave as a wire buffer and four or five BUFx2 a bit, all moved by the
# ECO. The port buffer becomes an HB4xp67 and one more goes before the flop, and the buffers between them go:
# on release 1.1's routed base that left at least 26.6 ps of hold at FF and 123.7 ps of setup at SS. The
# platform keeps HB cells out of the tools' own choice only.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set port_buffers {}
set extra {}
foreach bterm [$block getBTerms] {
  if {![string match {fec_bus_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { error "bus bands: [$bterm getName] reaches [llength $loads] loads" }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $chain]} { error "bus bands: [$bterm getName] has no port buffer" }
  lappend port_buffers [list [$bterm getName] [lindex $chain 0]]
  foreach inst [lrange $chain 1 end] { lappend extra [$inst getName] }
}

# remove_buffers with an empty list removes every buffer in the design
if {[llength $extra]} {
  remove_buffers {*}$extra
}

foreach entry $port_buffers {
  lassign $entry port buffer
  regexp {\[([0-9]+)\]} $port -> bit
  $buffer swapMaster $delay_master
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set data $iterm }
  }
  set delay [odb::dbInst_create $block $delay_master "input_delay_$bit"]
  set delay_net [odb::dbNet_create $block "input_delay_net_$bit"]
  $data disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  $data connect $delay_net
  $delay setLocation {*}[[$data getInst] getLocation]
  $delay setPlacementStatus PLACED
  [$block findRegion bus_stage1] addInst $delay
}
puts "bus bands: [llength $port_buffers] bus inputs on two delay cells, [llength $extra] buffers between them removed"

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set rows [expr {[$box getDY] / $row_height}]
  set cells {}
  foreach inst [$region getRegionInsts] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend cells [list [expr {max([$box xMin], min([$box xMax] - $width, $x))}] $inst]
  }
  set index 0
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x inst
    $inst setLocation $x [expr {[$box yMin] + ($index % $rows) * $row_height}]
    incr index
  }
  puts "bus bands: [llength $cells] cells of [$region getName] moved into their band"
}
