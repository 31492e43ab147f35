include = "signoff/diaspore_spmm.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/diaspore_spmm.v"
def = "build/pd/final/diaspore_spmm.def"
gds = "build/pd/final/diaspore_spmm.gds"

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

[power]
mode = "func"
workload = "test=workload,case=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
