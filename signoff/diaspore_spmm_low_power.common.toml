# Release 4.0 less its design description, the power check's workload and the
# structure's exceptions
related_clocks = [["core_clk", "cfg_clk"]]

# Release 4.0: the function of 1.3 at 1.0 GHz with a register head in the
# nonzero FIFO and gated macro clocks, laid out from RTL in the outline and
# pins of 1.0
[files]
synth = "build/lowpower/synth/diaspore_spmm.v"
def = "build/lowpower/final/diaspore_spmm.def"
gds = "build/lowpower/final/diaspore_spmm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lowpower/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lowpower/shift.sdc"]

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
# reach the first and leave the last flop of each chain, so they get about
# half a core cycle on each side to keep those ends timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
