# worst setup paths at the slow corner, for the notes
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set stage $::env(REPORT_STAGE)
set channel [open $report a]
puts $channel "== $stage ([clock format [clock seconds] -format {%Y-%m-%d %H:%M}])"
foreach corner {slow fast} {
  puts $channel [format "%s: worst setup slack %.1f ps, total negative slack %.0f ps, worst hold slack %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
