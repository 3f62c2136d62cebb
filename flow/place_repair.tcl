# setup repair after detailed placement; hold waits for the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
