# Congestion of the placement's first global routes, before the router's
# extra passes, written as the gcell edges that they overflow
source flow/stages/setup.tcl
load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 0 -allow_congestion \
    -congestion_report_file $::env(FLOW_BUILD)/congestion_place.rpt
