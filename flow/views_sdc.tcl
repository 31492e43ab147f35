# Hand-off constraints of one mode (MODE func or shift), written by the timer
source flow/setup.tcl
set mode $::env(MODE)

# The port budgets follow the routed tree, so the timer resolves them on the
# final layout, and the written file needs neither the arrival procedures
# that the constraints source nor the tree.
set ::clock_tree_built 1
read_db build/pd/finish/diaspore_spmm.odb
read_sdc constraints/$mode.sdc
read_spef build/pd/final/diaspore_spmm_ss.spef

write_sdc -no_timestamp build/views/diaspore_spmm_$mode.sdc
