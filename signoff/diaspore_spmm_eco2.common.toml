# Release 1.3 less its design description, the power check's workload and the structure's exceptions
related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.3: ECO 2 in metal only on the final layout of 1.2
# The patched RTL and testbench of ECO 1 and ECO 2 and the synthesized
# netlist of that RTL stand here, so that the equivalence check compares
# the rewired layout with the new function.
[files]
synth = "build/eco2/synth/diaspore_spmm.v"
def = "build/eco2/final/diaspore_spmm.def"
gds = "build/eco2/final/diaspore_spmm.gds"

# Only spare gates are rewired, so every cell and fill cell of 1.2 keeps
# its place and master, and no flop or clock gate joins a clock tree.
[frozen]
start = "build/spares/final/diaspore_spmm.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 1.3 is a metal-only change of 1.2: eight spare gates are connected by new wires and vias, and no cell, fill cell or clock tree of 1.2 changes"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The netlists of 1.2 and 1.3 differ in 21 nets: the eight new nets of
# the spare outputs, the four old D nets, the cfg reset leaf and the write
# strobe that gain spare inputs, and the seven tie nets that lose them.
# Each of these is routed whole, and no other net may move.
[[goal]]
figure = "nets_rerouted"
max = 21

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement"

# Scan ports in functional use
# The specification budgets them only for shift. In func mode they still
# reach the first and leave the last flop of each chain, so they get half a
# core cycle on each side to keep those ends timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
