# expect: defines no path group accum_loop
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
