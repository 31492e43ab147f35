# Fill, and the final database, netlist, parasitics and timing
source flow/stages/setup.tcl
set_thread_count 8

# Fast corner
read_cell_libraries FF

set ::clock_tree_built 1
load_stage route

# Fill
# Plain fillers only, of every Vt, since a gap takes the implant of its
# neighbours. Decap cells put in after routing can break the spacing to
# wires that are already there.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

set cell_count 0
set filler_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match FILLER* [$master getName]]} {
        incr filler_count
    } else {
        incr cell_count
    }
}
puts "finish: $cell_count cells and taps, $filler_count fillers"
report_design_area

# Database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
save_stage finish
set final $::final
file mkdir $final
write_def $final/diaspore_spmm.def
write_verilog -remove_cells $fillers $final/diaspore_spmm.v

# Spare cells of the map
# The grid point of each group comes from the plan, the place of each
# cell from the layout.
set grid [dict create]
set plan [open $::pd/spares/spares.tsv]
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] kind name master group grid_x grid_y
    dict set grid $name [list $group $grid_x $grid_y]
}
close $plan
set block [ord::get_db_block]
set spare_count 0
set cells [open $::pd/finish/spare_cells.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $grid $name]} { error "finish: $name is not in the spare plan" }
    lassign [dict get $grid $name] group grid_x grid_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts $cells [join [list cell $name [[$inst getMaster] getName] $group $grid_x $grid_y [format %.3f $x] [format %.3f $y]] \t]
    incr spare_count
}
close $cells
if {$spare_count != [dict size $grid]} {
    error "finish: $spare_count spare cells in the layout, [dict size $grid] in the plan"
}
puts "finish: $spare_count spare and tie cells"

# Parasitics
# The kit's extraction rules hold one process corner, so both corners get
# the same parasitics. The platform leaves M8 and M9 without resistance,
# and the supply straps there need the values of the rules.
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
    read_sdc -mode $mode $constraints/$mode.sdc
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs -spef final
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs -spef final
}

# Worst slack and total negative slack of one scene
proc report_scene {scene delay} {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "finish: %-8s %-5s worst %8.2f ps, total negative %10.2f ps" $scene $check $worst $total]
}

# Reports
foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_scene $scene max
    report_scene $scene min
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min >> $final/timing_$scene.rpt
}
if {$macro_gates} {
    report_macro_gates func_ss func_ff
    report_check_types -clock_gating_setup -clock_gating_hold
}
report_clock_skew -scenes func_ss
report_clock_skew -scenes func_ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
