# ROUTING LAYERS
# Signals use M2 to M7 and the clock M5 to M7, as its wires were estimated.
# M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
