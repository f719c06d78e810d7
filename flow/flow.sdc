source $::env(SCRB_SDC)

# The flow times scan_en both ways, so that shift paths into SI get hold repair.
# Sign-off's functional mode holds it at 0 again, and its shift mode leaves it
# free.
unset_case_analysis [get_ports scan_en]

# scan_en moves only while the clocks run at the shift rate, so its paths to
# the scan muxes and clock gates get ten core periods.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# As in the shift constraints, scan_en also has a budget on ring_clk, and a
# path from it is timed against the clock of the register that it reaches.
# Hold repair then sees its paths into the ring_clk scan registers too.
set_input_delay {*}$ring -add_delay -max 4000 [get_ports scan_en]
set_input_delay {*}$ring -add_delay -min 0 [get_ports scan_en]
# Its core_clk launch into the ring_clk registers is the same pin timed twice
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The same for the ring_clk launch into the core_clk registers
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
