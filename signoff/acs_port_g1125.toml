# =============================================================================
# acs_port_g1125.toml
# Sign-off configuration of the port partition at the speed grade g1125
# =============================================================================

include = "signoff/acs_port_g1125.limits.toml"
design  = "designs/acs_port_g1125.json"

# Build folder, moved with -D build=FOLDER
[vars]
build = "build/g1125"

[files]
synth = "$build/acs_port/synth/acs_port.v"
def   = "$build/acs_port/final/acs_port.def"
gds   = "$build/acs_port/final/acs_port.gds"

# =============================================================================
# Modes
# =============================================================================

# The A0 constraints, read at the grade's period and the B0 revision
[[mode]]
name = "func"
sdc  = ["constraints/acs_port.sdc"]
vars = { REVISION = "B0", GRADE = "g1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/acs_port.sdc"]
vars = { REVISION = "B0", GRADE = "g1125" }

# =============================================================================
# Port budgets
# =============================================================================

# Derived from the station's budgets, which leave 40 ps for the top's port
# buffers and wires, and which stay in picoseconds at the grade. The
# north-edge wires are registered at both ends, and their split follows the
# top's measured wire delays at the grade (specification, Speed Grade g1125).

[[timing.port]]
name      = "ingress*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "egress*"
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name      = "drop*"
modes     = ["func"]
output_ns = [0.0, 0.460]

[[timing.port]]
name      = ["table_*", "log_*", "event_*", "idle_cycles*", "port_id*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.620]

[[timing.port]]
name       = ["scan_*", "test_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# =============================================================================
# Crossings and inserted logic
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asserted asynchronously and released through the partition's two-stage reset synchronizer"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is carried to every partition for the chip's test controller, while the partition's clock gates and SRAM enables take scan_enable alone"

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains during layout, and the RTL ties the scan outputs low"
