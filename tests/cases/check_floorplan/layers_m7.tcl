# Routing layers of a tile that reaches too high

set_routing_layers -signal M2-M7 -clock M4-M6
