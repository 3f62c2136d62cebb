# every macro clock pin is driven by the clock gate of its memory wrapper; the tree builder would give the macros
# behind those gates a tree of their own, which clocks them well before the registers, so the gates leave the tree
# here and join the register tree in cts_post.tcl, each in the place of a leaf buffer
set ::memory_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend ::memory_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] \
      [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "clock tree: [llength $::memory_clock_gates] memory clock gates taken off the tree"
