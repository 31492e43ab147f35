# Congestion of the placement's first global routes, before the router's
# extra passes, written as the gcell edges that they overflow
source flow/lane1/setup.tcl
load_stage place

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_iterations 0 -allow_congestion \
    -congestion_report_file $::env(LANE1_BUILD)/congestion_place.rpt
