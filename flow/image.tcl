# Picture of a stage's layout: openroad -exit flow/image.tcl, with STAGE set
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/pd/$stage/diaspore_spmm.def"}]

# Cells and macros, without the rails and the upper grid
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
set out [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "build/pd/$stage/diaspore_spmm.png"}]

# A fixed area and scale, when given, let marks be drawn over the picture.
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) {*}$options $out
} else {
    set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
    save_image -width $width {*}$options $out
}
