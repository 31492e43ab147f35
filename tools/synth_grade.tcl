# Synthesis of the 1.2 GHz grade of diaspore_spmm at the slow ASAP7 corner, run from the project root

set out_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/grade/synth"}]
set lanes [expr {[info exists env(LANES)] ? $env(LANES) : 2}]
file mkdir $out_dir
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Libraries
# LVT and RVT only. SLVT is left to the timing repair of the layout, which
# has to keep it under a third of the cells.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set x_macro [expr {$lanes == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/$x_macro.lib
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $lef_dir/fakeregfile_128x64.lef
read_lef -library $lef_dir/$x_macro.lef

# Barred cells
# Every flop must have a scan twin for the swap to SDFHx1 after the
# floorplan: DFFHQx4 and DFFLQx4 (Q output), the set/reset flop and the
# latches have none. Scan flops come only from that swap. The smallest
# drive strengths are barred, as in the kit's flow, to ease routing.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -per_port

# Design
# The grade has no RTL folder of its own: the source files are given on
# the command line.
set sources $argv
if {![llength $sources]} { error "synth_grade: no source files given" }
read_rtl -top diaspore_spmm -define DIASPORE_LANES=$lanes {*}$sources

# Registers
# Registers stay as written, also constant and equal ones, so that the
# register-level checks of sign-off pair them with the RTL. Flops keep
# their polarity for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The clock period comes from the constraints that SYNTH_SDC names, those
# of the grade unless a release built with this script gives its own.
set sdc [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/grade/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are wrapper instances and stay as written, also one
# whose enable synthesis finds constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# The inner stages guide the equivalence check and leave the netlist as it
# is. Old stages are removed first, so that no hint outlives its netlist.
set stages_dir $out_dir/stages
file delete -force $stages_dir
synthesize -effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}] -stages $stages_dir

# Results
write_netlist $out_dir/diaspore_spmm.v

set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area [dict create cells 0.0 flops 0.0 macros 0.0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property [get_lib_cells */$master] area]
    if {[string match fake* $master]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match DFF* $master]} {
        dict incr counts flops
        dict set area flops [expr {[dict get $area flops] + $cell_area}]
    }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    switch -glob -- $master {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
}
set report [open $out_dir/report.txt w]
puts $report "# diaspore_spmm synthesis, slow corner, LANES = $lanes"
dict for {name value} $counts { puts $report [format "%-20s %8d" $name $value] }
dict for {name value} $area { puts $report [format "%-20s %10.2f um2" area_$name $value] }
close $report

report_cell_usage
report_checks -path_count 10
