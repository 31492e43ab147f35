# Libraries, constraints and stage files shared by the layout stages of the
# 1.2 GHz grade. GRADE_BUILD names the build folder of a run (the trial or
# the grade).

set_thread_count 4

set pd $::env(GRADE_BUILD)/pd
set final $::env(GRADE_BUILD)/final

# Clock-tree and repair steps that need options of the tool's own
source $::env(PNR_HOOKS)

set platform $::env(FLOW_HOME)/platforms/asap7
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set x_macro [expr {$lanes == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]

# Standard cells of one corner (SS or FF)
# SLVT is loaded for repair only. Synthesis maps to LVT and RVT.
proc read_cell_libraries {corner} {
    foreach vt {LVT RVT SLVT} {
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# Slow corner
read_cell_libraries SS
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/$x_macro.lib

proc load_stage {stage} {
    read_db $::pd/$stage/diaspore_spmm.odb
    read_sdc constraints/grade/func.sdc
    source $::platform/setRC.tcl
    bar_cells
}

proc save_stage {stage} {
    file mkdir $::pd/$stage
    write_db $::pd/$stage/diaspore_spmm.odb
    write_def $::pd/$stage/diaspore_spmm.def
}

# Flops without a scan twin stay out, as in synthesis, and the smallest
# drive strengths are barred to ease routing. The swap to SDFHx1 places
# the only scan flops, which repair may then resize.
proc bar_cells {} {
    set_dont_use [get_lib_cells {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */DHLx* */DLLx* */SDFL* */*x1p*_ASAP7* */*xp*_ASAP7*}]
}

# South pins, west to east, as the pin-order file lists them
proc south_pin_order {} {
    set names {}
    set file [open flow/pin_order.txt]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend names $line
    }
    close $file
    return $names
}

# Pin k of count sits in the middle of its share of the core's width, on
# an M5 track.
proc south_pin_x {index count} {
    set core [[ord::get_db_block] getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set width [ord::dbu_to_microns [$core dx]]
    set x [expr {$left + ($index + 0.5) * $width / $count}]
    return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
