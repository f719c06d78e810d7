# The 1.1 GHz grade (level scrb_1100): the flow settings of the 1.0 GHz grade
# (config.mk), with the grade's constraints and the outline of the 1.0 GHz
# grade's layout, so that the grade drops into the same slot. Settings that
# differ follow below with their reasons.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SCRB_SDC = $(SCRB_ROOT)/constraints/scrb_1100/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Seven threads, so that both grades build side by side on 15 cores. The
# layout repeats exactly only at a fixed count.
export NUM_CORES = 7

# FLOORPLAN
# The die and core of the 1.0 GHz grade, which CORE_UTILIZATION = 52 gave from
# its scan netlist (13,504.5 um2 of cells and SRAMs, 52.0%). The grade sizes
# nothing from its own netlist; the floorplan check holds it to at most 52.0%
# in this outline.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 236.529 118.265
export CORE_AREA = 4.32 2.16 232.2 116.1

# CLOCK TREE
# In g1 two BUFx6f leaves whose 25 registers spanned 91 and 94 um
# (half-perimeter) gave 18 clock pins 61 to 68 ps of slew at TT against
# sign-off's 60 ps. No other leaf spanned more than 71 um. Such leaves get
# BUFx16f, as the accumulator's leaves do.
export CLOCK_LEAF_WIDE_SPAN = 75

# ECO
# On g1's routed layout the flow's last estimates gave 15.7 ps of setup and
# sign-off 7.8 ps, on input paths from eg_tready whose budget counts from the
# extracted tree's mean arrival. The ECO reads the constraints again on the
# extracted tree and swaps the logic of every path below 20 ps to SLVT, as
# long as hold keeps 12 ps.
export ECO_SETUP_SLACK = 20
export ECO_SETUP_HOLD_FLOOR = 12
