# parasitics of the routed ECO revision, in a session of its own: extraction reorders the wires in memory and
# drops the router's patches, so the session that repairs and routes must not extract (runs/release.rst)
# ECO_REPAIR_INPUT is the routed revision in RESULTS_DIR, ECO_REPAIR_SPEF the SPEF written for both corners
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPAIR_SPEF)
