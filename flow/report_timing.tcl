source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 0
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach group {accum_loop core_clk ring_clk} {
  puts "group $group"
  report_checks -path_group $group -path_delay max -corner slow -format end -group_path_count 1
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_group accum_loop -path_delay max -corner slow \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# ENDPOINTS
# Failing endpoints by unit show where the misses sit.
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1] {
  set unit [lindex [split [get_full_name [get_property $path endpoint]] ./] 0]
  dict incr failing $unit
}
puts "failing setup endpoints by unit: [dict size $failing] units"
dict for {unit count} $failing {
  puts [format "  %-14s %6d" $unit $count]
}
