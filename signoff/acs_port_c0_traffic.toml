# =============================================================================
# acs_port_c0_traffic.toml
# Partition power in the workload's traffic window
# =============================================================================

# The released configuration with the power window set to the bench's
# traffic window, for D0's baseline. Only the power check is run from it.
include = "signoff/acs_port_c0.toml"
name    = "acs_port_c0_traffic"

[power]
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"
