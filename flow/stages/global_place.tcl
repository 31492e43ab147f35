# First global placement, timing driven, before the chains are stitched
source flow/stages/setup.tcl
load_stage scan_swap

# SLVT is kept for the repairs after the clock trees, which change only
# the cells of failing paths, so the placer's own sizing takes LVT and RVT.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

save_stage global_place
