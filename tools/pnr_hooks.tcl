# Layout steps that take options of the place-and-route tool beyond
# OpenROAD's. The grade's stages source this file through PNR_HOOKS.

# Setup repair that changes only the cells of failing paths. Without
# -few_cells, repair ahead of detailed routing sizes every cell together
# whenever one end fails.
proc repair_setup_failing {args} {
    repair_timing -setup -few_cells {*}$args
}
