# the stock script extracts adders in every module; only the modules named in ADDER_MODULES get them
# inverters stay out of the cones, so that an adder whose inputs come inverted from the level before takes
# them as they are, and the inverters on adjacent cells' outputs cancel
proc extract_fa {args} {
  set selection {}
  foreach pattern $::env(ADDER_MODULES) {
    lappend selection $pattern {t:$_NOT_} %d
  }
  if {[llength $selection]} {
    yosys extract_fa {*}$args {*}$selection
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
