source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 0
read_sdc $::env(SCRB_ROOT)/constraints/scrb_1100/func.sdc
estimate_parasitics -placement

# AREA
report_design_area

# WINDOW ENTRY MAP
set entry_pins [get_pins -quiet u_window.entry_map*/D]
if {![llength $entry_pins]} {
  error "placed: no u_window.entry_map registers"
}
report_checks -path_delay max -corner slow -to $entry_pins \
  -fields {fanout cap slew} -digits 1

# WORST ENDPOINTS
report_checks -path_delay max -corner slow -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1
