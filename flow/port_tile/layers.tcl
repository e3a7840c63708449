# Routing layers and placement density of the tile

# Signals stay on M2 to M6. The clock runs on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set place_density 0.60
