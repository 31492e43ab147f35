# Layout settings of release 2.0, the 1.2 GHz grade

# Design
set constraints constraints/grade
set pin_order flow/pin_order.txt
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set x_macro [expr {$lanes == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]
set macro_gates 0

# Floorplan
# The outline of 1.0, so that the grade drops into the same slot, with
# the same 10-row margin for the south and west pins.
set margin 2.700
set core_width 210.060
set core_height 105.030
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
set spare_map_header "# Spare map of release 2.0, written by flow/grade/spare_map.tcl"
