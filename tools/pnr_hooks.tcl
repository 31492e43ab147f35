# Layout steps that take options of the place-and-route tool beyond
# OpenROAD's. The stages of the grade and of the power-recovery release
# source this file through PNR_HOOKS.

# Setup repair that changes only the cells of failing paths. Without
# -few_cells, repair ahead of detailed routing sizes every cell together
# whenever one end fails.
proc repair_setup_failing {args} {
    repair_timing -setup -few_cells {*}$args
}

# Clock trees with laypnr's slew aim of 60 ps at SS and skew bound of
# 50 ps. Without the bound its builder spends skew on slack.
proc build_clock_trees {args} {
    clock_tree_synthesis -max_slew 60 -max_skew 50 {*}$args
}
