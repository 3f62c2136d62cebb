# floorplan
# the outline follows from the synthesized area with scan flops until the RTL freeze sets CORE_AREA and DIE_AREA
# to the die that 46% gives; the die is exactly twice as tall as wide (flow/outline.tcl), and a frozen die that
# is not the rule's stops the floorplan unless OUTLINE_PLANNING is set; frozen at the RTL freeze of release 2.0
export OUTLINE_UTILIZATION = 46
export OUTLINE_PLANNING
export DIE_AREA  = 0 0 119.88 239.76
export CORE_AREA = 1.08 1.08 118.80 238.68
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl

# macros, keep-outs and bands
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/blockages.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl

# through-bus pin bands and the columns that the ECO moves them to
export BUS_PIN_PITCH     = 0.144
export BUS_PIN_EAST_GAP  = 12
export BUS_ECO_SHIFT     = 40
export BUS_BAND_ROWS     = 30

# channels between macros and to the core edge
export MACRO_CHANNEL = 5

# the reserved ECO columns, after the taps
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/eco_columns.tcl
