# SLVT cells with room to spare go to LVT until SLVT is at most VT_SHARE_TARGET percent of the cells;
# the flavours share one footprint, so nothing moves
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}

# a cell in a clock network or near a hold miss is never swapped
proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    if {[sta::is_clock $pin]} { return -1e30 }
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    if {[get_property $pin slack_min] < $::vt_hold_floor} { return -1e30 }
  }
  return $slack
}

set db [ord::get_db]
set ::vt_hold_floor 20
set target [expr {$::env(VT_SHARE_TARGET) / 100.0}]
lassign [slvt_share] slvt cells
puts [format "vt share: %d SLVT of %d cells (%.1f%%) before" $slvt $cells [expr {100.0 * $slvt / $cells}]]

foreach threshold {300 200 150 100 70} {
  set excess [expr {$slvt - int($target * $cells)}]
  if {$excess <= 0} break
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_SL $name]} continue
    set slack [output_slack $inst]
    if {$slack > $threshold} { lappend candidates [list $slack $inst "[string range $name 0 end-2]L"] }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} break
    lassign $candidate slack inst lvt_name
    set lvt [$db findMaster $lvt_name]
    if {$lvt eq "NULL"} continue
    $inst swapMaster $lvt
    incr swapped
  }
  incr slvt -$swapped
  puts [format "vt share: %d cells with over %d ps moved to LVT, worst setup slack %.1f ps" \
    $swapped $threshold [sta::worst_slack -max]]
}
lassign [slvt_share] slvt cells
puts [format "vt share: %d SLVT of %d cells (%.1f%%) after" $slvt $cells [expr {100.0 * $slvt / $cells}]]
