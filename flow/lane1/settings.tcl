# Layout settings of release 3.0, the one-lane derivative

# Design
set constraints constraints/lane1
set pin_order flow/lane1/pin_order.txt
set lanes 1
set x_macro fakeram7_256x32
set macro_gates 0

# Floorplan
# Fixed from the trial on, so that no later synthesis moves the LEF or the
# pin order: 296 rows, 2:1 with the long edge south, at 53.9% of the
# trial's synthesized cells and macros (4,679.8 + 2,201.5 um2), and the
# 10-row margin of 1.0 for the south and west pins.
set margin 2.700
set core_width 159.840
set core_height 79.920
set signal_layers M2-M7
set clock_layers M4-M7

# Macros
set macro_channel 12.0
set macro_halo 2.0

# Placement
set place_density 0.65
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
# The header names the stage file that wrote the released map, so that
# the map rebuilds byte for byte.
set spare_map_header "# Spare map of release 3.0, written by flow/lane1/spare_map.tcl"
