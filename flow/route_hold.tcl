# HOLD BY PATH CLASS
# On global-route estimates, ports and SRAM inputs are repaired to
# PORT_HOLD_MARGIN_ROUTED, paths between registers to HOLD_SLACK_MARGIN_ROUTED
# and shift paths within one leaf net to SHIFT_HOLD_MARGIN_ROUTED. Hold
# buffers are delay cells of RVT already, so the ECO cannot slow them further.
estimate_parasitics -global_routing

allow_hold_cells
set register_pins [register_only_pins]
puts "register inputs that no port reaches: [llength $register_pins]"
set_false_path -hold -to $register_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(PORT_HOLD_MARGIN_ROUTED) -verbose
unset_path_exceptions -hold -to $register_pins
set shift_pins [same_leaf_shift_pins]
puts "shift paths within one leaf net: [llength $shift_pins]"
set_false_path -hold -to $shift_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN_ROUTED) -verbose
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(SHIFT_HOLD_MARGIN_ROUTED) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
