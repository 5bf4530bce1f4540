# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# capacity held back on each layer, from the congestion map of the placed design
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
