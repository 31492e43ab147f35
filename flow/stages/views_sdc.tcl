# Hand-off constraints of a release in one mode (MODE func or shift), written by the timer
source flow/setup.tcl
set mode $::env(MODE)

# The release's layout unless LAYOUT, FINAL and VIEWS name another
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout [setting LAYOUT build/pd/finish/diaspore_spmm.odb]
set final [setting FINAL build/pd/final]
set views [setting VIEWS build/views]

# The port budgets follow the routed tree, so the timer resolves them on the
# final layout, and the written file needs neither the arrival procedures
# that the constraints source nor the tree.
set ::clock_tree_built 1
read_db $layout
read_sdc $::env(SDC_DIR)/$mode.sdc
read_spef $final/diaspore_spmm_ss.spef

write_sdc -no_timestamp $views/diaspore_spmm_$mode.sdc
