# First global placement, timing driven, before the chains are stitched
source flow/grade/setup.tcl
load_stage scan_swap

global_placement -timing_driven -density 0.65

estimate_parasitics -placement
report_wns
report_tns

save_stage global_place
