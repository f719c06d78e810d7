set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)

# DESIGN
# One corner a session. With several loaded, the fast model gets the slow
# clock to output, which hides hold misses at the top.
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The constraints have no set_driving_cell (views.mk). The model would count
# the clock port's driver into every arc, and the top drives the port itself.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# MODEL
# Nominal, as write_timing_model leaves the derates out. flow/views/model_correct.py
# then brings every port to the flat timing.
# A grade's library carries the grade's name, while its cell stays scrb.
set library scrb_$corner
if {[info exists ::env(VIEWS_LIBRARY)]} {
  set library $::env(VIEWS_LIBRARY)
}
write_timing_model -library_name $library $::env(VIEWS_LIB)
