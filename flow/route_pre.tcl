# Global routing layers

# Route the clock nets on M5 and M6, the layers whose resistance the tree was built with
set_routing_layers -clock M5-M6
