# Layout settings of release 3.1, those of 3.0 with stronger FIFO branch buffers
source flow/lane1/settings.tcl

# Clock trees
# Each FIFO macro has a read and a write clock pin, and on a BUFx4 they
# were clocked 30 ps after the x copies. That left the branch 3.5 ps ahead
# of the registers in the first run, where the tree stage asks for 15 ps.
# A BUFx6f brings the FIFO level with the x copies.
set macro_branch_buffers {2 BUFx6f_ASAP7_75t_L}

# Spare map
set spare_map_header "# Spare map of release 3.1, written by flow/stages/spare_map.tcl"
