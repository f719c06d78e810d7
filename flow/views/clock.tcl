set_thread_count $::env(VIEWS_THREADS)

# DESIGN
# Both corners in one session, under the names that flow/report_clock.tcl reads
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_ODB)
read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
read_spef -corner fast $::env(VIEWS_FAST_SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# REPORT
# Insertion at every register and SRAM clock pin, the port registers' offsets
# from the mean, skew and the worst slack at both corners
source $::env(VIEWS_CLOCK_REPORT)
