# ROUTING LAYERS
# Signals use M2 to M7 and the clock M5 to M7, as its wires were estimated.
# M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M5-M7

# Over the SRAMs, which obstruct M1 to M4, M6 is the only layer that crosses
# the row. With its capacity cut by a quarter there, global routing took
# clock nets between the channels and the east column over the top of the
# row, 130 ps and more of wire, and hold failed (runs r3 to r9). M6 and M7
# are a quarter used, so they keep their full capacity.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0

# HIGH-FANOUT NETS
# In r29 a BUFx24 drove 136 gates of the window from one corner of their
# 8 x 19 um patch, over 415 vias, and after detailed routing the far pins
# reached 390 ps of slew, which the global-route estimate had not shown. The
# stage's repair splits every net above ROUTE_MAX_FANOUT loads.
set_max_fanout $::env(ROUTE_MAX_FANOUT) [current_design]

# HOLD MARGIN BY PATH
# The stage's own repair, which bars the delay cells again, is left to setup
# and slew: its hold margin is -1 ns. route_hold.tcl repairs hold afterwards
# by path class. A hold exception from every clock would also drop the
# scan_en multicycle hold when it is unset.
source $::env(SCRB_FLOW)/shift_pairs.tcl
set ::env(HOLD_SLACK_MARGIN) -1000
