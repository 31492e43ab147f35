# Global route, and timing repair on its wires
source flow/stages/setup.tcl
set_thread_count 8

# Fast corner
read_cell_libraries FF

set ::clock_tree_built 1
load_stage cts

set macro_libs [list fakeregfile_128x64 $x_macro]
define_scene ss -liberty [concat [lmap lib [get_libs *_SS_*] { get_name $lib }] $macro_libs]
define_scene ff -liberty [concat [lmap lib [get_libs *_FF_*] { get_name $lib }] $macro_libs]
set_propagated_clock [all_clocks]

# Crossings
# The chip may skew the two clock pins by up to 20 ps against each other,
# so hold between the clocks is repaired with that on top of the 8 ps of
# the constraints. The hand-off constraints keep 8 ps.
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Layers
# Signals on M2 to M7, clock trunks on M4 to M7 as in the tree stage. M2
# loses a track under every row to the rails and carries most pin access,
# so it keeps the largest reserve for the router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Macro pin access
# The SRAM pins are 24 nm squares on M4, 24 nm from the supply bars inside
# the macro. Where the router drops onto a pin from M5, the M4 patch of
# the via meets a bar. A V4 blockage along the pin edge of each macro has
# the pins reached on M4 from their channel instead. The kit's macros
# have all their pins on one edge.
set block [ord::get_db_block]
set v4 [[ord::get_db_tech] findLayer V4]
set reach [ord::microns_to_dbu 0.2]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set left [$outline xMax]
    set right [$outline xMin]
    set bottom [$outline yMax]
    set top [$outline yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set left [expr {min($left, [$pin xMin] - $reach)}]
        set right [expr {max($right, [$pin xMax] + $reach)}]
        set bottom [expr {min($bottom, [$pin yMin])}]
        set top [expr {max($top, [$pin yMax])}]
    }
    odb::dbObstruction_create $block $v4 [expr {max($left, [$outline xMin])}] $bottom \
        [expr {min($right, [$outline xMax])}] $top
}

file mkdir $::pd/global_route
global_route -verbose -congestion_report_file $::pd/global_route/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair
# The scan_en tree is held constant by case analysis, which repair leaves
# alone, so the case is lifted while repair_design sees the routed loads
# of that tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is aimed past zero by a smaller margin than in the tree stage,
# because the global routes foretell the extracted hold slack to a few ps.
repair_setup_failing -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$macro_gates} { report_macro_gates ss ff }
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Detailed routing starts only on a design that nearly meets setup,
# within 5% of the core_clk period at SS.
set worst [get_property [lindex [find_timing_paths -scenes ss -path_delay max -sort_by_slack] 0] slack]
set limit [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
if {$worst < $limit} {
    error "global_route: setup misses by [expr {-$worst}] ps at SS, more than [expr {-$limit}] ps"
}

save_stage global_route
