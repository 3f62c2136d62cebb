# the global placer does not hold the through-bus cells to their regions, so they are spread over the rows
# of their band here, each at its own column, and the detailed placer legalizes them inside the region
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
