source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock estimate is 51 ohm/um, and the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# M8 and M9 carry only supply straps, which have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
