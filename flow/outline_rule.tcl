# the smallest die, twice as tall as wide on the 0.27 um row grid with the core 1.08 um inside it, whose core
# holds the cells and macros at the given utilization; returns the die width in um
proc outline_rule_width {cell_area macro_area utilization} {
  set margin 1.08
  set step 0.27
  set needed [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
  set width [expr {ceil(sqrt($needed / 2.0) / $step) * $step}]
  while {($width - 2 * $margin) * (2 * $width - 2 * $margin) < $needed} {
    set width [expr {$width + $step}]
  }
  return [format %.2f $width]
}
