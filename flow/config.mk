# DESIGN
export DESIGN_NAME = scrb
export DESIGN_NICKNAME = scrb
export PLATFORM = asap7
export NUM_CORES = 8

export SCRB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SCRB_FLOW = $(SCRB_ROOT)/flow
export VERILOG_FILES = $(addprefix $(SCRB_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SCRB_ROOT)/design.json))
export WINDOW_DEPTH ?= 9
export VERILOG_TOP_PARAMS = WINDOW_DEPTH $(WINDOW_DEPTH)

# The flow reads the functional constraints with scan_en left free, so that
# shift paths get hold repair (see flow.sdc).
export SCRB_SDC = $(SCRB_ROOT)/constraints/func.sdc
export SCRB_FLOW_SDC = $(SCRB_FLOW)/flow.sdc
export SDC_FILE = $(SCRB_FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CELLS
# LVT comes first, so flops, clock buffers and ties are LVT. SLVT is offered
# to timing repair, RVT to power recovery and the kit's clock gate.
export ASAP7_USE_VT = LVT SLVT RVT

# The platform assigns this list after the design's, hence override. DFFHQx4
# is barred so that every flop maps to DFFHQN, which has an SDFH twin. LVT
# SDFH stays usable, so that the resizer may size scan flops without leaving
# LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SCRB_FLOW)/synth.tcl
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_EXCLUDED_FLAVOURS = SL R
export SYNTH_CLOCK_GATE_MIN_BITS = 16

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Release 1.1's die and core, which CORE_UTILIZATION = 52 gave from its scan
# netlist (13,504.5 um2 of cells and SRAMs), so that the block keeps its slot
# and pins. The reset mends' netlist is 16.5 um2 larger, and 52.0% of it would
# need a die of 28,005 um2 against the specification's 27,980, so it starts
# at 52.1% in this outline.
export PRE_FLOORPLAN_TCL = $(SCRB_FLOW)/scan_replace.tcl
export CORE_UTILIZATION =
export DIE_AREA = 0 0 236.529 118.265
export CORE_AREA = 4.32 2.16 232.2 116.1
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16 2.16 4.32 4.32
export POST_FLOORPLAN_TCL = $(SCRB_FLOW)/floorplan.tcl

# SRAMs west to east; each pair faces its channel (see floorplan.py)
export SRAM_ROW = u_syndrome.u_buf0_p:MY u_syndrome.u_buf0_q:R0 \
  u_syndrome.u_buf1_p:MY u_syndrome.u_buf1_q:R0
# Each channel holds two wrappers and five hold buffers for every SRAM input,
# at a density that leaves room for the M4 pin escapes.
export SRAM_HOLD_BUFFERS = 5
export SRAM_CHANNEL_DENSITY = 0.4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08

# Port groups by edge, west and east from north to south, north and south
# from west to east
export PIN_WEST = in0_* fr_* in1_*
export PIN_EAST = wn0_* wn1_* eg_*
export PIN_NORTH = ring_in_* ring_rst_n ring_clk core_clk core_rst_n ring_out_*
export PIN_SOUTH = scan_*
# Release 1.1's pins are placed at the floorplan, so that the block keeps
# them and the IO placement step has nothing left to place. Run r28 placed
# them afresh in their regions and moved 509 pins of the abstract.
export FOOTPRINT_TCL = $(SCRB_FLOW)/pins_release_1.1.tcl

export PDN_TCL = $(SCRB_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPAIR
# Routed nets came out longer than the estimates that repair works on, and 46
# pins of the first routed run missed the 320 ps slew limit by up to 23%.
export SLEW_MARGIN = 20
# Every repair keeps 40 ps of setup slack on estimated wires, hold repair
# included, because r11 lost 50 ps from its estimates to sign-off on an input
# whose shared net carried four hold buffers.
export SETUP_SLACK_MARGIN = 40

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SCRB_FLOW)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(SCRB_FLOW)/global_connect.tcl

# Scan chains are stitched by location once the cells have places, before the
# pins are placed. The last SCAN_RING_CHAINS chains hold the ring_clk registers,
# as the constraints expect.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRB_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_MAX = 320
export SCAN_RING_CHAINS = 1

# CLOCK TREE
# LVT BUFx16f at the root and BUFx12 or BUFx16f above the leaves, in leaf
# clusters of 25 registers within 50 um and clusters of up to 10 clock gates
# within 100 um. Leaves are BUFx6f: in r17 every one of the 551 leaf buffers
# was BUFx16f, driving 15 clock pins and 19 fF of wire at most, for 3.5 mW
# of the 18.2 mW of logic. The tree builder's dummy loads (318 cells, 33 um2)
# are left out. The tree gets no rule of its own, because that stops
# repair_timing (ODB-0445). clock_post.tcl gives its root nets one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_buffer $(CLOCK_LEAF_BUFFER) \
  -sink_clustering_size 25 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 100
export CLOCK_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_LEAF_BUFFER_ACCUM = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export PRE_CTS_TCL = $(SCRB_FLOW)/clock_pre.tcl
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# Timing repair runs in clock_post.tcl, after the constraints are read again
# on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRB_FLOW)/clock_post.tcl
# Registers farther than this (um) from their leaf buffer get a buffer of
# their own, and a buffer that drives clock gates alone, spread over more than
# CLOCK_GATE_LEAF_SPAN, gets BUFx16f (clock_post.tcl)
export CLOCK_LEAF_FAR = 35
export CLOCK_GATE_LEAF_SPAN = 75

# Hold margins by path class, from the difference between estimated and
# extracted hold at FF on r17's layout (clock_post.tcl, route_hold.tcl). On
# placement estimates after the tree, 95% of register inputs read at most
# 10.0 ps better than extracted, other shift paths 7.5 ps and SRAM inputs
# 11.3 ps, but scan_in paths up to 32 ps. On global-route estimates 99% of
# register inputs read at most 12.5 ps better, shift paths within one leaf
# net 3.4 ps, and 95% of SRAM inputs and scan_in paths 22.2 and 16.9 ps.
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_MARGIN = 25
export HOLD_SLACK_MARGIN_ROUTED = 12
export SHIFT_HOLD_MARGIN_ROUTED = 8
export PORT_HOLD_MARGIN_ROUTED = 22

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SCRB_FLOW)/route_layers.tcl
export ROUTE_MAX_FANOUT = 100
export POST_GLOBAL_ROUTE_TCL = $(SCRB_FLOW)/route_hold.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(SCRB_FLOW)/final_layers.tcl
