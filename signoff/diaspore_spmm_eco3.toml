include = ["signoff/diaspore_spmm_compact.limits.toml"]
design = "eco/eco3/design.json"
related_clocks = [["core_clk", "cfg_clk"]]

# Release 5.1: the RTL of 5.0 with ECO 3, laid out again from synthesis
# with the settings, outline and pin order of 5.0
[files]
synth = "build/eco3/synth/diaspore_spmm.v"
def = "build/eco3/final/diaspore_spmm.def"
gds = "build/eco3/final/diaspore_spmm.gds"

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

[power]
mode = "func"
workload = "test=workload,case=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Structure
# The exceptions stay in this file, because the read-back of the views
# (scripts/liberty_table.py) takes the constant outputs from it.
[[allow]]
what = "constant_output"
names = ["res_data[32]", "res_data[33]", "res_data[59]", "res_data[93]", "res_data[119]", "res_data[152]", "res_data[153]", "res_data[179]", "res_data[213]", "res_data[239]"]
reason = "every closed row fills its two lanes in slot order, so slots 0 and 2 always carry lane 0 and slots 1 and 3 lane 1 or nothing; the high lane bit and the reserved bit of each slot are driven low as the result field layout specifies"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned and the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field reaches byte 3"

[[allow]]
what = "unread_input"
names = ["fill_data[64]", "fill_data[65]", "fill_data[66]", "fill_data[67]", "fill_data[68]", "fill_data[69]", "fill_data[70]", "fill_data[71]", "fill_data[72]", "fill_data[73]", "fill_data[74]", "fill_data[75]", "fill_data[76]", "fill_data[77]", "fill_data[78]", "fill_data[79]", "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]", "fill_data[85]", "fill_data[86]", "fill_data[87]", "fill_data[88]", "fill_data[89]", "fill_data[90]", "fill_data[91]", "fill_data[92]", "fill_data[93]", "fill_data[94]", "fill_data[95]", "fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]", "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]", "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]", "fill_data[110]", "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "the fill port keeps its 128-bit width at every LANES, and at LANES = 2 only bits 63 to 0 carry x"
