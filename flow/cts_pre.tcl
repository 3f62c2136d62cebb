# the tree builder gives macros a tree of their own, which clocks them well before the registers,
# so their clock pins leave the tree here and join the register leaves in cts_post.tcl
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"
