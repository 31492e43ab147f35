# Constraints of one mode (MODE, or the file SDC) on the placed design
source flow/stages/setup.tcl
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$constraints/$mode.sdc"}]

read_db $::pd/place/diaspore_spmm.odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, missing port delays and
# loops all count as gaps.
set report $::pd/place/check_setup_$mode.txt
check_setup -verbose > $report
if {[file size $report] > 0} {
    error "check_sdc: $mode has gaps in its constraints, see $report"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "check_sdc: $mode constraints complete"
