# Top global routing setup

source $::env(FLOW_LIB)/route_pre.tcl

# Route the top's clock nets on M6 and M7, where its tree and trunk were
# estimated (cts_pre.tcl). The partitions' clock pins lie on M4 and M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_wire_rc -clock -layer M7
