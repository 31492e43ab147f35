# Hand-off views of one corner, named by CORNER (ss or ff)
source flow/setup.tcl
set corner $::env(CORNER)

# The release's layout unless LAYOUT, FINAL and VIEWS name another
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout [setting LAYOUT build/pd/finish/diaspore_spmm.odb]
set final [setting FINAL build/pd/final]
set views [setting VIEWS build/views]

if {$corner eq "ff"} {
    read_cell_libraries FF
}

# One scene only. With both corners loaded the fast model would take the
# slow clock-to-output times.
set libs [lmap lib [get_libs *_[string toupper $corner]_*] { get_name $lib }]
define_scene $corner -liberty [concat $libs fakeregfile_128x64 $x_macro]

# The constraints come without set_driving_cell, which would add the
# port driver's delay into every arc of the model.
set ::clock_tree_built 1
read_db $layout
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
read_spef $final/diaspore_spmm_$corner.spef

write_timing_model -scene $corner -library_name diaspore_spmm_$corner $views/diaspore_spmm_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/diaspore_spmm.lef
}
