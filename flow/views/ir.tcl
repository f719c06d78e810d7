set_thread_count $::env(VIEWS_THREADS)

# DESIGN
# Power at the slow corner with the extracted parasitics and the timer's
# default activity
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# GRID
# The flow's resistances, with those of M8 and M9 from flow/final_layers.tcl
source $::env(VIEWS_PLATFORM)/setRC.tcl
source $::env(VIEWS_FINAL_LAYERS)
set_pdnsim_net_voltage -net VDD -voltage $::env(VIEWS_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
report_power
analyze_power_grid -net VDD
analyze_power_grid -net VSS
