source $::env(SCRB_SDC)

# The flow times scan_en both ways, so that shift paths into SI get hold repair.
# Each sign-off mode holds it by case analysis again.
unset_case_analysis [get_ports scan_en]

# scan_en moves only while the clocks run at the shift rate, so its paths to
# the scan muxes and clock gates get ten core periods.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
