# Fill, and the final database, netlist, parasitics and timing of 1.2
source flow/setup.tcl
set_thread_count 8

# Fast corner
read_cell_libraries FF

# Layout as spliced
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/$x_macro.lef
read_def build/spares/route/diaspore_spmm.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Supply pins last
# A database read from DEF has the supply pins first, and the abstract
# lists pins in database order. They are made again at the end, so that
# the LEF of 1.2 equals that of 1.0 byte for byte.
set tech [[ord::get_db] getTech]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}

# Fill
# Plain fillers of every Vt, as in the release's finish stage
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Database, DEF and netlist, ahead of extraction
set final build/spares/final
file mkdir $final
file mkdir build/spares/finish
write_db build/spares/finish/diaspore_spmm.odb
write_def $final/diaspore_spmm.def
write_verilog -remove_cells $fillers $final/diaspore_spmm.v

# Spare cells of the map
# The grid point of each group comes from the plan, the place of each
# cell from the layout.
set grid [dict create]
set plan [open build/spares/plan/spares.tsv]
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] kind name master group grid_x grid_y
    dict set grid $name [list $group $grid_x $grid_y]
}
close $plan
set names {}
set cells [open build/spares/finish/spare_cells.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $grid $name]} {
        error "spares_finish: $name is not in the plan"
    }
    lassign [dict get $grid $name] group grid_x grid_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts $cells [join [list cell $name [[$inst getMaster] getName] $group $grid_x $grid_y [format %.3f $x] [format %.3f $y]] \t]
    lappend names $name
}
close $cells
if {[llength $names] != [dict size $grid]} {
    error "spares_finish: [llength $names] spare cells in the layout, [dict size $grid] in the plan"
}
puts "spares_finish: [llength $names] spare and tie cells"

# The frozen table of the sign-off configuration
# Sign-off compares this file with its committed copy. The clock tree
# check counts every new flop and clock gate as a change, even with its
# clock pin tied, so those are listed. The gates and ties change nothing
# that the table keeps, and a name that matches no change fails the check.
set listed [lsearch -all -inline -regexp [lsort -dictionary $names] {^spare_[0-9]+_(sdfh|icg)[0-9]+$}]
set file [open build/spares/frozen.toml w]
puts $file "# \[frozen\] table of release 1.2, written by flow/spares_finish.tcl as build/spares/frozen.toml; sign-off compares the two"
puts $file "\[frozen\]"
puts $file "start = \"build/eco1/final/diaspore_spmm.def\""
puts $file "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $file "reason = \"release 1.2 adds spare cells and their tie cells in free sites of 1.1; the spare flops and clock gates have every input tied low and every output open, so they are clock pins of no tree, and no cell of 1.1 moves\""
puts $file "except = \["
puts $file "  # spare flops and clock gates, tied off, which the clock tree check counts as new sinks"
foreach name $listed {
    puts $file "  \"$name\","
}
puts $file "\]"
close $file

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
    puts "spares_finish: $scene setup [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack] ps"
    puts "spares_finish: $scene hold [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack] ps"
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min >> $final/timing_$scene.rpt
}
report_clock_skew -scenes func_ss
report_clock_skew -scenes func_ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
