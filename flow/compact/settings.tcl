# Layout settings of release 5.0, the area-recovery release

# Design
set constraints constraints/lowpower
set pin_order flow/pin_order.txt
set lanes 2
set x_macro fakeram_256x64
set macro_gates 1

# Floorplan
# 368 rows in an exactly 2:1 core, with the 2.7 um margin of 1.0 around
# it, so that the die is 21,383.6 um2.
set margin 2.700
set core_width 198.720
set core_height 99.360
set signal_layers M2-M7
set clock_layers M4-M7

# Macros
# The channels at the 10 um floor of the plan. At 12 um the busiest mouth
# used under half of its vertical tracks in the trial, and the 2 um given
# back to each channel adds about 236 um2 of free area. The stage leaves
# the 0.108 um gap of each back-to-back pair out of a group's width, so a
# channel comes out that much narrower than the setting.
set macro_channel 10.2
set macro_halo 2.0

# Placement
# The placer reports a utilization of 65.9% with these channels, and the
# target keeps the margin of the trial's.
set place_density 0.71
set port_buffer_cell BUFx3_ASAP7_75t_L
set place_repair_options {}

# Spares
set spare_pitch 20.0
set spare_bound 19.0

# Clock trees and global route
set cts_hold_margin 10
set route_setup_margin 15
set route_hold_margin 5

# Spare map
set spare_map_header "# Spare map of release 5.0, written by flow/stages/spare_map.tcl"

# Floorplan check
# The synthesized cells and macros over the core (8,481.7 + 3,651.6 um2
# over 19,744.8 um2), and a ceiling of placed standard cells 150 um2 over
# the trial's 10,454 um2 at global route, for repair at detailed routing
# and an ECO.
set floorplan_utilization 0.615
set placed_area_ceiling 10600
