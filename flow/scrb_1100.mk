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
