# a copy of written constraints that a routed database meeting them must miss: core_clk at 800 ps instead of
# 889, its hold uncertainty at 40 ps instead of 8, and limits of 150 ps slew and 20 fF load on the whole design
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set edits {
  {(create_clock -name core_clk -period )[0-9.]+} {\1800}
  {(set_clock_uncertainty -hold )[0-9.]+( core_clk)} {\140\2}
}
foreach {pattern replacement} $edits {
  if {![regsub -line $pattern $text $replacement text]} { error "eco_check_bad: no match for $pattern in $source" }
}
append text "set_max_transition 150 \[current_design\]\n"
append text "set_max_capacitance 20 \[current_design\]\n"

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
