# Layout settings of the trial of release 5.0: the netlist of 4.0 with the
# macro row of 4.0 in the goal's outline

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
set macro_channel 12.0
set macro_halo 2.0

# Placement
# The placer reports a utilization of 66.9% in this outline and raises a
# lower target by itself, with a warning. The target is that plus a margin.
set place_density 0.72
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
set spare_map_header "# Spare map of the trial of release 5.0, written by flow/stages/spare_map.tcl"
