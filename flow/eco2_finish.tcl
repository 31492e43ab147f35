# Final database, netlist, parasitics and timing of 1.3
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
read_def build/eco2/route/diaspore_spmm.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Supply pins last
# A database read from DEF has the supply pins first, and the abstract
# lists pins in database order. They are made again at the end, so that
# the LEF of 1.3 equals that of 1.0 byte for byte.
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

# Fill stays as it is in 1.2.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
check_placement

# Database, DEF and netlist, ahead of extraction
set final build/eco2/final
file mkdir $final
file mkdir build/eco2/finish
write_db build/eco2/finish/diaspore_spmm.odb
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
    puts "eco2_finish: $scene setup [get_property [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0] slack] ps"
    puts "eco2_finish: $scene hold [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0] slack] ps"
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} >> $final/timing_$scene.rpt
    report_checks -scenes $scene -path_delay min >> $final/timing_$scene.rpt
}
report_clock_skew -scenes func_ss
report_clock_skew -scenes func_ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
