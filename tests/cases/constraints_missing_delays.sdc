# expect: FAIL  constraints_missing_delays: check_setup finds nothing
# expect: FAIL  constraints_missing_delays: every name in the constraints matches an object (1 do not)
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay 400 -clock core_clk [get_ports in2_tvalid]
