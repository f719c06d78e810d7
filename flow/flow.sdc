source $::env(SCRB_SDC)

# The flow times scan_en both ways, so that shift paths into SI get hold repair.
# Each sign-off mode holds it by case analysis again.
unset_case_analysis [get_ports scan_en]
