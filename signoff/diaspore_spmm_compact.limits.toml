# Diaspore-SpMM, area-recovery release of the flat ASAP7 block: the specification's limits
# at 1.0 GHz with the power goal of the power-recovery release and a smaller outline.
# Port delays, pin sides and layers, and every other bar are those of 1.0.
kind = "block"
kit = "asap7"

# The specification estimates about 50,000 placed cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at the sustained workload
# At LANES = 2 each x copy is one 256x64 macro, counted as two 256x32 macros.
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Streamer interface on the south edge
[[timing.port]]
name = ["nz_*", "fill_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

# Control interface on the west edge
[[timing.port]]
name = ["axi_*", "irq", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_clk", "cfg_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Scan shift: every port against the 5 ns test clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput, latency and tile-load stall, from the workload run of the testbench
[[goal]]
figure = "bench_chunks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_row_latency_max"
max = 40

[[goal]]
figure = "bench_load_stall_max"
max = 256

# At least 10% under the 23,794 um2 die of 1.0 (215.46 x 110.43 um)
[[goal]]
figure = "die_area_um2"
max = 21400

# Power at the workload run's sustained window, as for the power-recovery release
[[goal]]
figure = "power_mw"
max = 85.9
