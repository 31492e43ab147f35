# Libraries, constraints and procedures of the layout stages of releases
# 2.0 on. FLOW_SETTINGS names the release's settings file and FLOW_BUILD
# the build folder of a run (a trial or the release).

set_thread_count 4

source $::env(FLOW_SETTINGS)
set pd $::env(FLOW_BUILD)/pd
set final $::env(FLOW_BUILD)/final

# Clock-tree and repair steps that need options of the tool's own
source $::env(PNR_HOOKS)

set platform $::env(FLOW_HOME)/platforms/asap7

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
    read_sdc $::constraints/func.sdc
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
    set file [open $::pin_order]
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

# Clock pins of the macros
proc all_macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match *clk [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
    }
    return $pins
}

# Clock gates of the macro wrappers: each ICG whose gated clock reaches
# macro clock pins and nothing else, with those pins
proc macro_clock_gates {} {
    set gates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set pins {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm } else { incr others }
        }
        if {[llength $pins] && !$others} { dict set gates $inst $pins }
    }
    return $gates
}

# Setup slack into each macro clock gate's enable at one scene, with the
# worst path's start and the worst path from the stall copies, and hold
# slack at another scene
proc report_macro_gates {setup_scene hold_scene} {
    set stall [get_cells -quiet u_stall.*]
    dict for {gate pins} [macro_clock_gates] {
        set enable [get_pins [$gate getName]/ENA]
        set setup [lindex [find_timing_paths -to $enable -scenes $setup_scene -path_delay max] 0]
        set hold [lindex [find_timing_paths -to $enable -scenes $hold_scene -path_delay min] 0]
        if {$setup eq "" || $hold eq ""} { error "macro_gates: [$gate getName]/ENA is not timed" }
        set from_stall "none"
        if {[llength $stall]} {
            set path [lindex [find_timing_paths -from $stall -to $enable -scenes $setup_scene -path_delay max] 0]
            if {$path ne ""} { set from_stall [format "%.1f ps" [get_property $path slack]] }
        }
        puts [format "macro_gates: %-46s setup %6.1f ps at %s from %s, from the stall %s, hold %5.1f ps at %s" \
            [$gate getName] [get_property $setup slack] $setup_scene [get_full_name [get_property $setup startpoint]] \
            $from_stall [get_property $hold slack] $hold_scene]
    }
}
