# Die, core, rows and tracks of diaspore_spmm
source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/$x_macro.lef
read_verilog build/synth/diaspore_spmm.v
link_design diaspore_spmm
read_sdc constraints/func.sdc

# Core size
# The core is a 2:1 rectangle, long edge south, holding the synthesized
# cells and the macros at 54% utilization.
set utilization 0.54
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set row_height 0.270
set site_width 0.054
set core_height [expr {round(sqrt($core_area / 2.0) / $row_height) * $row_height}]
set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

# Die
# The margin of 10 rows gives the south and west pins room to turn
# into the core.
set margin 2.700
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Tracks and layers
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

save_stage floorplan
