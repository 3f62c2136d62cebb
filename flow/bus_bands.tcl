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
