# repair of the routed ECO revision: the script (eco/eco.tcl) repairs before it routes every wire again, clock
# nets included, on the base's parasitics, so it misses what the new routing changes; in run release the routed
# revision missed hold at 4 endpoints by up to 13.4 ps and slew at 4 pins by up to 59 ps. The slew misses were
# all on one net that no moved cell touches, u_derotator/_1590_: the last register of scan chain 19 drives two
# gates beside it and the scan_out[19] port buffer 104 um north, and routed again it carried 22 fF of wire.
# This stage times the routed revision on its extracted parasitics, repairs slew, capacitance and hold by added
# buffers and same-footprint swaps only, legalizes only the new cells, and, once anything changed, routes the
# whole design again from the same global routing (flow/reroute.tcl): a trial that kept the other wires, in a
# session that had not extracted, still routed every net again (runs/release.rst).
# The figures after the repair read, for each net that the repair split, the extracted parasitics of the whole
# net before it (there is no estimate for the new pieces), so they overstate what is left.
# The timing after the last routing is read at both corners on a new extraction by eco/eco_check.tcl, and any
# miss there fails make eco.
# ECO_REPAIR_INPUT is the routed revision and ECO_REPAIR_SPEF its parasitics (eco/eco_extract.tcl); ECO_SDC the
# revision's constraints and ECO_REPAIR_REPORT the summary; the result is 6_1_fill.odb of the ECO variant
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/reroute.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_INPUT)
source $::env(LAYER_PARASITICS_FILE)
read_parasitics $::env(ECO_REPAIR_SPEF)
read_constraints $::env(ECO_SDC) $::env(ECO_REPAIR_SPEF)

# margins: routing the design again moved the hold of a few short paths by 20 ps or more in run release
# (scan_in[28] from at least +13.9 ps at SS on the base to -8.0 ps), and the extraction here read hold at the
# fast corner 5.7 ps worse than sign-off did on the base (eco.tcl's timing of it in run release); hold keeps
# 15 ps, which on the revision's extraction took in 232 endpoints for 243 buffers in run release; slew and
# capacitance keep 10%, since routing again can lengthen a net that ends near the limit (the worst slew on the
# base at SS was 287.6 ps against 320 in run release, 10% under it)
set hold_margin 15
set slew_margin 10
set cap_margin 10
# the added buffers are capped at 1% of the instances, so that a wide repair stops rather than spends the
# disturbance budget. The cap was 0.4%, set at release 1.0's 101,000 instances (about 400 buffers); on the
# release 2.0 revision it came to about 285, and in run release_2_0b the hold repair stopped there (RSZ-0060,
# 284 buffers inserted) with the worst hold at +13.7 ps against the 15 ps margin, where in run release_2_0 it
# had counted 133 buffers (291 cells added). 1% of the revision's instances is about 710 buffers, which with
# the script's 1,938 moved bus cells stays under 4% of the base (2,678); the ECO goals of the sign-off count
# every cell
set buffer_percent 1
# the trace memory's inputs keep 40 ps: its clock arrives 58 ps after its data registers' (208.3 against 149.6
# ps at FF in run release_1_0), so its write-data paths carry the longest hold delay, and routing the whole
# design again moved them most: trace_data[39] to wd_in[39] missed in run release, and in run release_1_0
# wd_in[24] fell by 37.0 ps (+25.1 to -11.9), wd_in[46] by 17.5 and wd_in[40] by 12.5, where no other memory
# input fell by more than 13 ps. The extra margin is a hold uncertainty on that memory's clock pin in this
# session only, taken off before the constraints are written.
# A pin's uncertainty takes the place of its clock's in OpenSTA, so the stage finds the clock's hold uncertainty
# from the timing (the change when the pin gets the extra margin alone), gives the pin that and the extra
# margin, and stops unless the worst hold path into the memory then reads the extra margin less.
set trace_clock_pin u_capture_control/u_trace/u_macro/clk
set trace_extra_margin 25
proc trace_worst_hold {} {
  upvar #0 trace_clock_pin clock_pin
  set macro [file dirname $clock_pin]
  set pins {}
  foreach pin [get_pins -filter "direction == input" $macro/*] {
    if {[get_full_name $pin] ne $clock_pin} { lappend pins $pin }
  }
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pins] 0]
  if {$path eq ""} { error "eco repair: no hold path into $macro" }
  return [get_property $path slack]
}
proc trace_margin_on {} {
  upvar #0 trace_clock_pin clock_pin trace_extra_margin extra
  set slack [trace_worst_hold]
  set_clock_uncertainty -hold $extra [get_pins $clock_pin]
  set clock_hold [expr {$extra - ($slack - [trace_worst_hold])}]
  set_clock_uncertainty -hold [expr {$clock_hold + $extra}] [get_pins $clock_pin]
  set change [expr {$slack - [trace_worst_hold]}]
  if {abs($change - $extra) > 0.05} {
    error "eco repair: the trace memory's hold moved by $change ps, not by $extra"
  }
  note [format "trace memory: hold %.1f ps at fast; the clock's hold uncertainty reads %.1f ps, and the pin gets %.1f" \
    $slack $clock_hold [expr {$clock_hold + $extra}]]
}

set start [clock seconds]
set block [ord::get_db_block]
open_report $::env(ECO_REPAIR_REPORT) "eco repair"
proc figures {stage} {
  note [format "%s: %d slew and %d capacitance misses; setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
figures before

# what each net connects to, and where, before the repair
set before [net_signatures $block]
lassign [cell_state $block] masters locations

# the repair
remove_fillers
trace_margin_on
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -match_cell_footprint -max_buffer_percent $buffer_percent
legalize_changed $block $masters [dict create]
lassign [cell_changes $block $masters $locations] added resized moved
set rerouted [changed_nets $block $before]
note "repair: $added cells added, $resized resized, $moved kept cells moved; $rerouted nets changed"
if {$moved} { error "eco repair: $moved cells that the repair kept have moved" }
figures after
note [format "trace memory after: hold %.1f ps at fast with the extra margin" [trace_worst_hold]]
if {$rerouted} {
  route_again $block $::env(PLATFORM_DIR)/fastroute.tcl $::env(REPORTS_DIR)/congestion_eco_repair.rpt \
    $::env(REPORTS_DIR)/5_eco_repair_drc.rpt
}

finish_stage $start
unset_clock_uncertainty -hold [get_pins $trace_clock_pin]
write_filled
