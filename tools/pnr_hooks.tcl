# Layout steps that take options of the place-and-route tool beyond
# OpenROAD's. The clock-tree stage of 1.0, the ECO stage of 1.1 and every
# layout stage of releases 2.0 on source this file through PNR_HOOKS.

# Clock trees with a slew aim of 60 ps at SS, which keeps the clock pins
# under the 60 ps that sign-off allows at TT, and a skew bound of 50 ps.
# Without the bound the builder spends skew on slack. OpenROAD's builder
# has neither option and aims at zero skew, so a hook file for it leaves
# both out.
proc build_clock_trees {args} {
    clock_tree_synthesis -max_slew 60 -max_skew 50 {*}$args
}

# Setup repair that changes only the cells of failing paths. Without
# -few_cells, repair ahead of detailed routing sizes every cell together
# whenever one end fails.
proc repair_setup_failing {args} {
    repair_timing -setup -few_cells {*}$args
}

# Setup repair that moves no placed cell and leaves new cells where they
# are inserted, for an ECO on a routed database whose other cells are
# locked. OpenROAD's repair has neither option.
proc repair_setup_in_place {args} {
    repair_timing -setup -skip_cell_moves -skip_placing_again {*}$args
}
