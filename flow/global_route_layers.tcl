source $::env(PLATFORM_DIR)/fastroute.tcl

# keep M7 tracks free over the columns that the through-bus pins move to in the ECO
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set band_east [expr {[$die xMax] / double($dbu) - 12.0 - 37.0}]
set band_west [expr {$band_east - 40.0}]
set_global_routing_region_adjustment \
  [list $band_west [expr {[$core yMin] / double($dbu)}] $band_east [expr {[$core yMax] / double($dbu)}]] \
  -layer M7 -adjustment 0.5
