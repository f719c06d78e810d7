source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics of the routed database, read back for both corners
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

proc report_state {stage} {
  puts "ECO $stage: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# BEFORE
extract_and_read eco_before
report_state before
report_check_types -max_slew -max_capacitance -violators -digits 1

# A routed database that already meets its limits is kept as it is
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 2e-12
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# REPAIR
remove_fillers
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
detailed_placement
check_placement -verbose

# ROUTING
# Routing only the nets that the repair touched made the detailed router take
# up every net again (800,000 markers in its first pass on r1). The repaired
# placement is therefore routed again in full.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(SCRB_FLOW)/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# AFTER
extract_and_read eco_after
report_state after
report_check_types -max_slew -max_capacitance -violators -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
