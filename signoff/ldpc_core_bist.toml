include = "signoff/ldpc_core.toml"
name = "ldpc_core_bist"

# all four memories under March C-, from the request to the first memory done
[power]
workload = "test=bist"
mode = "bist"
from_ns = 200
to_ns = 22300
