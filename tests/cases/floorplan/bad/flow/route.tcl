set_routing_layers -signal M2-M9 -clock M2-M7
global_route
detailed_route -top_routing_layer M7
