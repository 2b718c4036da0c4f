# the first march of test=mbist, all fourteen macros at once, in mode bist
[power]
workload = "test=mbist"
mode = "bist"
from_ns = "march_start_ns"
to_ns = "march_end_ns"
