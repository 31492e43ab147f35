# Layout steps of the one-lane derivative that take laypnr's own options.
# Its stages source this file through PNR_HOOKS_LANE1.
source [file join [file dirname [info script]] pnr_hooks.tcl]

# Clock trees with laypnr's slew aim of 60 ps at SS and skew bound of
# 50 ps. Without the bound its builder spends skew on slack.
proc build_clock_trees {args} {
    clock_tree_synthesis -max_slew 60 -max_skew 50 {*}$args
}
