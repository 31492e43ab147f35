# The seven SRAM macros in one row along the north edge
source flow/stages/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros by role
# Instance names sort by bank and slot, so the FIFO bank of nz_data[63:0]
# and the x copy of slot 0 come first, to the west.
set fifo_macros {}
set x_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} { lappend fifo_macros $inst }
    if {[string match fakeram* $master]} { lappend x_macros $inst }
}
if {[llength $fifo_macros] != 3 || [llength $x_macros] != 4} {
    error "macros: expected 3 FIFO and 4 x macros, found [llength $fifo_macros] and [llength $x_macros]"
}

# Every macro has its pins on one long edge (M4, west in R0). Pairs stand
# back to back and face their pins into a shared channel:
#   F0 (MY) | channel | F1 (R0) F2 (MY) | channel | X0 (R0) X1 (MY) | channel | X2 (R0) X3 (MY)
# The middle channel is the open core between the two groups.
set channel $macro_channel
set halo $macro_halo

# Group centres over their pins
set order [south_pin_order]
set count [llength $order]
set nz_centre [expr {([south_pin_x [lsearch $order nz_data\[0\]] $count] + [south_pin_x [lsearch $order nz_ready] $count]) / 2.0}]
set fill_centre [expr {([south_pin_x [lsearch $order fill_data\[0\]] $count] + [south_pin_x [lsearch $order fill_ready] $count]) / 2.0}]

set macro_width [ord::dbu_to_microns [[[lindex $fifo_macros 0] getMaster] getWidth]]
set fifo_width [expr {3 * $macro_width + $channel}]
set x_width [expr {4 * [ord::dbu_to_microns [[[lindex $x_macros 0] getMaster] getWidth]] + $channel}]
set fifo_left [expr {max($core_left, $nz_centre - $fifo_width / 2.0)}]
set x_left [expr {max($fifo_left + $fifo_width + $channel, $fill_centre - $x_width / 2.0)}]
if {$x_left + $x_width > $core_right} {
    error "macros: the x copies end at [expr {$x_left + $x_width}] um, past the core at $core_right um"
}

# Placement
# The macro's pins sit 60 nm above a multiple of the M4 pitch, so a
# bottom edge on a multiple of 48 nm puts every pin on an M4 track.
proc place_at_north {inst left orientation} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set bottom [expr {floor(($::core_top - $height) / 0.048) * 0.048}]
    set left [expr {round($left / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list $left $bottom]
    $inst setPlacementStatus FIRM
    return [expr {$left + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}

# Back-to-back pairs stand 108 nm apart. Abutted, the obstructions inside
# the two macros broke the wide-metal spacing of 72 nm in the router's check.
set back_gap 0.108

set left $fifo_left
set left [expr {[place_at_north [lindex $fifo_macros 0] $left MY] + $channel}]
set left [place_at_north [lindex $fifo_macros 1] $left R0]
set left [place_at_north [lindex $fifo_macros 2] [expr {$left + $back_gap}] MY]

set left $x_left
set left [place_at_north [lindex $x_macros 0] $left R0]
set left [expr {[place_at_north [lindex $x_macros 1] [expr {$left + $back_gap}] MY] + $channel}]
set left [place_at_north [lindex $x_macros 2] $left R0]
set left [place_at_north [lindex $x_macros 3] [expr {$left + $back_gap}] MY]

foreach inst [concat $fifo_macros $x_macros] {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-3s x %7.3f .. %7.3f  y %7.3f .. %7.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep-outs
# Rows stop 2 um short of every macro. The channels in front of the pin
# edges get soft blockages: global placement leaves them to the wires that
# leave the pins, while repair and legalization may still put buffers
# there. A partial blockage would clash with the fixed end caps, and DEF
# cannot hold one that is both soft and partial.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach {west east} [list \
        [lindex $fifo_macros 0] [lindex $fifo_macros 1] \
        [lindex $fifo_macros 2] [lindex $x_macros 0] \
        [lindex $x_macros 1] [lindex $x_macros 2]] {
    set low [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] $low [[$east getBBox] xMin] [[$block getCoreArea] yMax]]
    $blockage setSoft
}

save_stage macros
