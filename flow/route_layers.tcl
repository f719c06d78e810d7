# ROUTING LAYERS
# Signals use M2 to M7 and the clock M5 to M7, as its wires were estimated.
# M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# HOLD MARGIN BY PATH
# The stage's repair works to HOLD_SLACK_MARGIN on every path but the shift
# paths within one leaf net, which route_hold.tcl repairs to 5 ps afterwards.
source $::env(SCRB_FLOW)/shift_pairs.tcl
set ::shift_pins [same_leaf_shift_pins]
puts "shift paths within one leaf net: [llength $::shift_pins]"
set_false_path -hold -to $::shift_pins
