# Detailed route
source flow/stages/setup.tcl
set_thread_count 8

set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]

file mkdir $::pd/route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::pd/route/violations.rpt -verbose 1

# The stage ends here if the router left a violation. The routed design
# is kept beside it for a look at the places in the report.
set violations [detailed_route_num_drvs]
puts "route: $violations violations"
if {$violations > 0} {
    write_db $::pd/route/violations.odb
    error "route: the router left $violations violations, see $::pd/route/violations.rpt"
}

save_stage route
