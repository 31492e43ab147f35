# Fill, and the final database, netlist, parasitics and timing of ECO 1
source flow/setup.tcl
set_thread_count 8

# Fast corner
read_cell_libraries FF

set ::clock_tree_built 1
read_db build/eco1/route/diaspore_spmm.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Fill
# Plain fillers of every Vt, as in the release's finish stage
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Database, DEF and netlist, ahead of extraction
set final build/eco1/final
file mkdir $final
file mkdir build/eco1/finish
write_db build/eco1/finish/diaspore_spmm.odb
write_def $final/diaspore_spmm.def
write_verilog -remove_cells $fillers $final/diaspore_spmm.v

# Parasitics
# One set of extraction rules serves both corners, and M8 and M9 get the
# resistance of the rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/diaspore_spmm_ss.spef
write_spef $final/diaspore_spmm_ff.spef

# Scenes by mode and corner
set macro_libs [list fakeregfile_128x64 $x_macro]
set slow_libs [concat [lmap lib [get_libs *_SS_*] { get_name $lib }] $macro_libs]
set fast_libs [concat [lmap lib [get_libs *_FF_*] { get_name $lib }] $macro_libs]
read_spef -name final $final/diaspore_spmm_ss.spef
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs -spef final
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs -spef final
}

# Reports
foreach scene {func_ss func_ff shift_ss shift_ff} {
    set check [expr {[string match *_ss $scene] ? "max" : "min"}]
    puts "eco1_finish: $scene setup [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack] ps"
    puts "eco1_finish: $scene hold [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack] ps"
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min >> $final/timing_$scene.rpt
}
report_clock_skew -scenes func_ss
report_clock_skew -scenes func_ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
