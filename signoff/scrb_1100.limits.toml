# The 1.1 GHz speed grade of scrb: the same block, pins and outline as the
# 1.0 GHz grade (scrb.limits.toml), with the core clock at 0.909 ns in the
# functional mode. The port budgets of the requirements stay in absolute time,
# as the neighbours' own delays do not scale with this block's clock. The other
# ports keep their share of the period.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["in0_*", "in1_*", "fr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["wn0_*", "wn1_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_stripe_cycles"
max = 2100

# The same outline as the 1.0 GHz grade, so that the grade drops into its slot.
# Outline at RTL freeze: 52% starting utilization of the scan netlist's cell
# area (13,503 um2), 2:1 long west to east, core 227.9 x 113.9 um with the
# flow's core margins, die 236.5 x 118.3 um = 27,978 um2.
[[goal]]
figure = "die_area_um2"
max = 27980
