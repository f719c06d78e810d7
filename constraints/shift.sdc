# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan mode at the shift rate. scan_en is left free, so that its own paths to
# the scan muxes and clock gate test pins are timed, together with the shift
# paths into SI and the capture paths at 10 ns.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets a wider derate for the corners it lacks
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# Every port has 40% of its clock's period in shift mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Ingress and fetch request (west)
set ingress_in [get_ports -filter "direction == input" {in0_* in1_* fr_*}]
set ingress_out [get_ports -filter "direction == output" {in0_* in1_* fr_*}]
set_input_delay {*}$core -max 4000 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 4000 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# Egress (east)
set egress_in [get_ports -filter "direction == input" eg_*]
set egress_out [get_ports -filter "direction == output" eg_*]
set_input_delay {*}$core -max 4000 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 4000 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# Write notify (east)
set notify_in [get_ports -filter "direction == input" {wn0_* wn1_*}]
set notify_out [get_ports -filter "direction == output" {wn0_* wn1_*}]
set_input_delay {*}$core -max 4000 $notify_in
set_input_delay {*}$core -min 0 $notify_in
set_output_delay {*}$core -max 4000 $notify_out
set_output_delay {*}$core -min 0 $notify_out

# Register ring (north)
set ring_in [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_out [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets and scan. Scan chain 39 holds the ring_clk
# registers and chains 0 to 38 the core_clk ones.
set core_other_in [get_ports {core_rst_n scan_en}]
set core_other_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_other_in [get_ports "scan_in\[$chain\]"]
  lappend core_other_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_other_in
set_input_delay {*}$core -min 0 $core_other_in
set_output_delay {*}$core -max 4000 $core_other_out
set_output_delay {*}$core -min 0 $core_other_out

set ring_other_in [get_ports {ring_rst_n scan_in[39]}]
set ring_other_out [get_ports {scan_out[39]}]
set_input_delay {*}$ring -max 4000 $ring_other_in
set_input_delay {*}$ring -min 0 $ring_other_in
set_output_delay {*}$ring -max 4000 $ring_other_out
set_output_delay {*}$ring -min 0 $ring_other_out

# scan_en reaches the registers of both clocks, so it has a budget on each.
set_input_delay {*}$ring -add_delay -max 4000 [get_ports scan_en]
set_input_delay {*}$ring -add_delay -min 0 [get_ports scan_en]
# Its launch on the other clock is the same pin seen twice, not a crossing
# through logic. Those paths keep a bound of one shift period, which leaves
# them the 6 ns that the budget on the register's own clock gives.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The same bound for the ring_clk launch into the core_clk registers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# CLOCK CROSSINGS
# Ring requests and core acknowledges pass two-stage synchronizers, and the
# data beside them is held, so a crossing keeps the functional bound of 1 ns
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound for acknowledges, read data and the core's reset view
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the two unrelated clocks has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the two unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# PATH GROUPS
set accum_entries [get_cells {u_accum.g_entry*.value*}]
if {![llength $accum_entries]} {
  error "no accumulator entry registers found under u_accum"
}

# Every path into an entry register is the accumulate path: the lane products
# of both ports, the collision combine, the write select and the drain's
# clear. It is reported on its own because its slack is a delivery target.
group_path -name accum_loop -to $accum_entries
