# Global routing setup

# Route clock nets on M4 to M6, where the tree's wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M6
set_wire_rc -clock -layer M5
