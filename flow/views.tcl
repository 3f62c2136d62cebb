source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set shared [env_var_equals VIEWS_SHARED 1]
file mkdir $out

# libraries and database
# only this corner's Liberty is read, because with both loaded write_timing_model gives the fast view
# the slow corner's clock-to-output
source_env_var_if_exists PLATFORM_TCL
read_corner_libraries $corner
read_db $::env(VIEWS_DATABASE)

# parasitics
# one SPEF serves both corners, because the platform has a single set of extraction rules
source $::env(LAYER_PARASITICS_FILE)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: [file tail $::env(VIEWS_DATABASE)] has no routed net to extract"
}
set spef $out/$design.spef
if {$shared} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
if {![file exists $spef]} {
  error "views: $spef is missing, and only the session with VIEWS_SHARED=1 writes it"
}
read_parasitics $spef

# constraints on the routed wires, without port drivers
# the project's constraints are sourced after the SPEF is read, so that the port budgets count from this
# corner's mean clock arrival on the routed wires, as at sign-off; the flow's 6_final.sdc has the register
# that the tree's estimated wires gave, and each session writes its own corner's constraints
# write_timing_model adds an input's driving cell to every arc from that input, the clock ports included,
# so set_driving_cell is skipped while the constraints are sourced, and the top level supplies the drivers
set dropped_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} { incr ::dropped_drivers }
read_constraints $::env(VIEWS_SDC) $spef
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set sdc $out/${design}_$corner.sdc
write_sdc -no_timestamp $sdc
puts "views: $dropped_drivers set_driving_cell commands left out of [file tail $sdc]"

# timing model
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# abstract and netlist
if {$shared} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}

# pin order and clock cells, for the top level and for the comparison of the two revisions
if {$shared} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
          [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        set along [expr {$edge in {north south} ? $x : $y}]
        lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  set channel [open $out/${design}_pins.txt w]
  puts $channel "# pin edge layer x_um y_um, by edge and along it from west or south"
  foreach pin [lsort -real -index 1 [lsort -index 0 $pins]] {
    lassign $pin edge along name layer x y
    puts $channel [format "%s %s %s %.3f %.3f" $name $edge $layer $x $y]
  }
  close $channel

  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lassign [$inst getLocation] x y
        lappend cells [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
        break
      }
    }
  }
  set channel [open $out/${design}_clock_cells.txt w]
  puts $channel "# instance master x_um y_um orientation"
  puts $channel [join [lsort $cells] \n]
  close $channel
  puts "views: [llength $pins] pin shapes and [llength $cells] clock cells listed"
}

