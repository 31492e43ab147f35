# Electrical repair and legal placement
source flow/stages/setup.tcl
load_stage scan_stitch

# scan_en reaches every scan flop and clock gate. Repair leaves a port
# under case analysis alone, so the case is lifted while repair builds the
# buffer tree of scan_en, and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# port buffers
# The port buffers are LVT, and SLVT stays barred as in global placement.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
buffer_ports -buffer_cell $port_buffer_cell
repair_design {*}$place_repair_options
set_case_analysis 0 [get_ports scan_en]

detailed_placement
improve_placement
check_placement

# Constraints
# An unconstrained endpoint, an unclocked register or a missing port delay
# stops the flow here.
file mkdir $::pd/place
check_setup -verbose > $::pd/place/check_setup.txt
if {[file size $::pd/place/check_setup.txt] > 0} {
    error "place: check_setup found gaps in the constraints, see $::pd/place/check_setup.txt"
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set vt_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cell_count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr vt_count $vt }
}
dict for {vt count} $vt_count {
    puts [format "place: %-2s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}

save_stage place
write_verilog $::pd/place/diaspore_spmm.v
