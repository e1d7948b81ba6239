set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/config.tcl
source $flow/backend.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

# A global route of a clock tree database as it stands, with no repair, so
# that the tree's wires can be estimated from their routes.
read_db $env(DB)
read_corners
read_wire_rc $global_route_rc_scale
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
global_route_settings
pin_access
global_route -congestion_report_file $env(OUT).congestion.rpt
write_db $env(OUT)
