set database $::env(AREA_ODB)
set listing $::env(AREA_INSTANCES)
if {![file readable $database]} {
  puts "area: FAIL database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

file mkdir [file dirname $listing]
set out [open $listing w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [join [list [$inst getName] [$master getName] [$master getType] [$master getWidth] [$master getHeight]] "\t"]
}
close $out
puts "area: [llength [$block getInsts]] instances of $database listed in $listing"
