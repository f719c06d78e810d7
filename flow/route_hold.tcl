# SHIFT PATHS WITHIN ONE LEAF NET
unset_path_exceptions -hold -to $::shift_pins
estimate_parasitics -global_routing
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 5 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
