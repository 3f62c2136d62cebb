# the base's constraints made too tight for any routed database of the tile: core_clk loses 100 ps more of setup
# and 32 ps more of hold to its uncertainty, and the whole design is held to 150 ps of slew and 20 fF of load
source [file join [file dirname [info script]] .. .. constraints flow.sdc]

set_clock_uncertainty -setup 125 [get_clocks core_clk]
set_clock_uncertainty -hold 40 [get_clocks core_clk]
set_max_transition 150 [current_design]
set_max_capacitance 20 [current_design]
