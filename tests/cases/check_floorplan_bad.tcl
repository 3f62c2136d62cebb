# a placed database with five faults that check_floorplan must report: a history memory turned to face west,
# the trace memory half a track off the M4 pitch, a bus pin moved to the west edge, a chain cut after its first register,
# and a die one row short of twice its width
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [string match *u_hist_x* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
    $inst setPlacementStatus FIRM
  }
}

set pin [lindex [[$block findBTerm "fec_bus_in\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 1000 192 1024

set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        foreach load [[$output getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI"} { [[$load getInst] findITerm QN] disconnect }
        }
      }
    }
  }
}
set die [$block getDieArea]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $row}]]

write_db $::env(BAD_ODB)
