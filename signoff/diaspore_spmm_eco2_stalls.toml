include = ["signoff/diaspore_spmm.limits.toml", "signoff/diaspore_spmm_eco2.common.toml"]
design = "power/eco2_design.json"

# Power of 1.3 with the result port stalling, a record for the power
# release and no sign-off: it runs only with --only power. The stalls run
# drops res_ready for 1 to 3 cycles after every run length, and adds input
# gaps in its second half, so the FIFO fills up to its 128 entries.
# Its window is the whole stream, which the run prints as the workload run
# prints its own: from the edge of the first accepted chunk to that of the
# last, which is left out.
[power]
mode = "func"
workload = "test=stalls,case=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
