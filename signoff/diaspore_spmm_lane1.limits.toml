# Diaspore-SpMM, one-lane derivative (LANES = 1), flat ASAP7 block: the specification's limits.
kind = "block"
kit = "asap7"

# The derivative's estimate is about 34,000 placed cells; this ceiling is twice that.
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at the sustained workload
[power]
macro_mw.fakeram7_256x32 = 2.0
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

# Outline at 54% of the derivative's synthesized cells and macros, estimated
# at 166.9 x 86.1 um (14,370 um2); this ceiling is 3% over it
[[goal]]
figure = "die_area_um2"
max = 14800
