include = ["signoff/diaspore_spmm.limits.toml", "signoff/diaspore_spmm_eco2.common.toml"]
design = "eco/eco2/design.json"

# Power of 1.3 with both clocks running and no traffic, a record for the
# power release and no sign-off: it runs only with --only power.
# The window lies in the workload run's quiet stretch after its stream
# (make fifo_level_trace), between the last result beat at the edge of
# 2849.5 ns and the first register read at 2950.5 ns. It starts 20 cycles
# after that beat, so that the events into cfg_clk have settled, and ends
# 10 cycles before the read.
[power]
mode = "func"
workload = "test=workload,case=workload"
from_ns = 2870
to_ns = 2940
