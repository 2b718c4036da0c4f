# the sustained run's stretch in which both passes work on frame rows, which the run prints
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
