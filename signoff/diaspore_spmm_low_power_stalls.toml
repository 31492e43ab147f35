include = ["signoff/diaspore_spmm_low_power.limits.toml", "signoff/diaspore_spmm_low_power.common.toml"]

# Power of 4.0 with the result port stalling, a record for the power
# release and no sign-off: it runs only with --only power. The stalls run
# drops res_ready for 1 to 3 cycles after every run length, and adds input
# gaps in its second half, so the FIFO fills up to its 128 entries.
# The run prints no window, so the window is its whole stream, bounded as
# the workload's is: the edge of the first accepted chunk (29.5 ns) is
# counted and that of the last (3439.5 ns) is not. These times are those
# of Verilator, which runs the bench for the sign-off. The four-state
# simulator of make fifo_level_trace draws the bench's random gaps
# differently and ends this stream at 3416.5 ns.
# The window is that of the record of 1.3 (diaspore_spmm_eco2_stalls.toml),
# because 4.0 drives every port as 1.3 does in every cycle, so the bench
# makes the same draws.
[power]
mode = "func"
workload = "test=stalls,case=workload"
from_ns = 29
to_ns = 3439
