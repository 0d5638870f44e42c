include = "signoff/ldpc_top.toml"
name = "ldpc_top_bist"

# all 18 memories under March C-, from the request to the first memory done;
# each core at its own BIST power over the same kind of window
[power]
workload = "test=bist"
mode = "bist"
from_ns = 4017.552
to_ns = 26331.488
macro_mw.ldpc_core = 54.65
