# times in ps and loads in fF, as in the ASAP7 Liberty
# sdc_mode is flow (test pins free, so shift paths get hold repair), func or shift
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# core_clk
set core_period [expr {$shift ? 10000 : 889}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mgmt_clk
set mgmt_period [expr {$shift ? 10000 : 3200}]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 100 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# modes
if {$sdc_mode eq "func"} {
  # functional mode holds scan and test logic off
  set_case_analysis 0 [get_ports test_mode]
  # functional mode holds the scan multiplexers on their data inputs
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  # scan shift opens the clock gates and holds the reset synchronizers inactive
  set_case_analysis 1 [get_ports test_mode]
  # scan shift selects the scan inputs of every register
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have only a typical view, so they take twice the derate
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# no net drives more than 32 pins, so that repair before routing splits wide nets: each index bit of the
# phase estimator's angle tables, for one, reaches about a hundred gates of the table's logic
set_max_fanout 32 [current_design]

# drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set mgmt_arrival [at_mean_arrival mgmt_clk]

# samples, west edge
set sample_ports [get_ports {sample_data[*] sample_valid sample_frame}]
set_input_delay {*}$core_arrival -max [expr {$shift ? 3000 : 320}] $sample_ports
set_input_delay {*}$core_arrival -min 0 $sample_ports

# soft decisions, east edge
set soft_ports [get_ports {soft_data[*] soft_valid soft_frame}]
set_output_delay {*}$core_arrival -max [expr {$shift ? 3000 : 440}] $soft_ports
set_output_delay {*}$core_arrival -min 0 $soft_ports

# through-bus, north in and south out
set bus_in_ports [get_ports {fec_bus_in[*]}]
set_input_delay {*}$core_arrival -max [expr {$shift ? 3000 : 400}] $bus_in_ports
set_input_delay {*}$core_arrival -min 0 $bus_in_ports
set bus_out_ports [get_ports {fec_bus_out[*]}]
set_output_delay {*}$core_arrival -max [expr {$shift ? 3000 : 400}] $bus_out_ports
set_output_delay {*}$core_arrival -min 0 $bus_out_ports

# management chain, west in and east out
set mgmt_in_ports [get_ports {mgmt_in_data[*] mgmt_in_valid mgmt_in_last}]
set_input_delay {*}$mgmt_arrival -max [expr {$shift ? 3000 : 1300}] $mgmt_in_ports
set_input_delay {*}$mgmt_arrival -min 0 $mgmt_in_ports
set mgmt_out_ports [get_ports {mgmt_out_data[*] mgmt_out_valid mgmt_out_last}]
set_output_delay {*}$mgmt_arrival -max [expr {$shift ? 3000 : 1300}] $mgmt_out_ports
set_output_delay {*}$mgmt_arrival -min 0 $mgmt_out_ports

# test ports, against core_clk
set test_in_ports [get_ports {test_mode scan_en}]
set_input_delay {*}$core_arrival -max [expr {0.3 * $core_period}] $test_in_ports
set_input_delay {*}$core_arrival -min 0 $test_in_ports

# scan ports, each against the clock of its own chain: the chains of the management domain stand on the
# scan ports listed here (flow/scan_stitch.tcl reads this line and stitches them so), the rest are core_clk chains
set mgmt_scan_chains {11 14}
set core_scan_in {}
set core_scan_out {}
set mgmt_scan_in {}
set mgmt_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  set domain [expr {$chain in $mgmt_scan_chains ? "mgmt" : "core"}]
  lappend ${domain}_scan_in "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}
foreach domain {core mgmt} {
  set arrival [set ${domain}_arrival]
  set period [set ${domain}_period]
  set_input_delay {*}$arrival -max [expr {0.3 * $period}] [get_ports [set ${domain}_scan_in]]
  set_input_delay {*}$arrival -min 0 [get_ports [set ${domain}_scan_in]]
  set_output_delay {*}$arrival -max [expr {0.3 * $period}] [get_ports [set ${domain}_scan_out]]
  set_output_delay {*}$arrival -min 0 [get_ports [set ${domain}_scan_out]]
}

# test_mode and scan_en change only in test, at the 100 MHz shift clock, and the sign-off modes hold them;
# in the flow they stay free for the hold repair of the shift paths, and are given the shift period for setup
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports {test_mode scan_en}]
  set_multicycle_path -hold 10 -from [get_ports {test_mode scan_en}]
  # into the management registers the crossing bound below would override the multicycle, so they get their own bound
  set_max_delay -ignore_clock_latency [expr {11 * $core_period}] -from [get_ports {test_mode scan_en}] -to [get_clocks mgmt_clk]
}

# resets, each sampled by the reset_sync of its own clock
set_input_delay {*}$core_arrival -max [expr {0.3 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_arrival -max [expr {0.3 * $mgmt_period}] [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_arrival -min 0 [get_ports mgmt_rst_n]
# the resets are asynchronous and reach only the reset_sync registers, so each is bounded to a period of its clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $mgmt_period -from [get_ports mgmt_rst_n]
# an asynchronous input has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# crossings between core_clk and mgmt_clk
# the clocks are asynchronous and data crosses only into sync_2ff and reset_sync or as words held behind them,
# so each direction is bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
