# =============================================================================
# acs_port_c0.toml
# C0 sign-off configuration of the port partition
# =============================================================================

include = "signoff/acs_port_c0.limits.toml"
design  = "designs/acs_port_c0.json"

# Build folder, moved with -D build=FOLDER
[vars]
build = "build"

[files]
# The resynthesized patched RTL, which the layout's netlist is proved against
synth = "$build/acs_port/c0_synth/acs_port.v"
def   = "$build/acs_port/c0/acs_port.def"
gds   = "$build/acs_port/c0/acs_port.gds"

# =============================================================================
# Modes
# =============================================================================

# The A0 constraints, read at the B0 revision, whose figures C0 keeps
[[mode]]
name = "func"
sdc  = ["constraints/acs_port.sdc"]
vars = { REVISION = "B0" }

[[mode]]
name = "shift"
sdc  = ["constraints/acs_port.sdc"]
vars = { REVISION = "B0" }

# =============================================================================
# Port budgets
# =============================================================================

# Derived from the station's budgets, which leave 40 ps for the top's port
# buffers and wires. The north-edge wires are registered at both ends.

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
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.750]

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
model = ["build/c0/src/model/fakeram7_128x64.sv"]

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

# =============================================================================
# Frozen start
# =============================================================================

# The new registers join the leaves of the gated clocks that their RTL
# clocks name, so those sinks of the tree change. Three registers change
# branch for useful skew on the patch's paths, with B0's tree buffers left
# in place.
[frozen]
start  = "$build/acs_port/b0/acs_port.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["slot*.u_slot_check.td_index*", "u_table_port.side_write*", "u_table_port.side_hold*",
          "u_table_port.ta_cancel*", "spare_*",
          "u_front.u_ingress.ready_reg*", "u_egress_buffer.skid_valid*", "u_clocking.u_reset_sync.stage2*",
          "c0_clock_delay_*", "c0_clock_split_*"]
reason = "C0 is a functional ECO on the routed B0 partition: the side write's registers are new (td_index on clk_td, side_write, side_hold and ta_cancel on the free clock) and join leaves of their clocks, and the spares are new cells whose clock pins are tied; the ingress ready register and the egress skid flag, which the patch's cones from the carry count and egress_ready reach, each capture two clock buffers after their leaf (c0_clock_delay_*), and the reset synchronizer's output stage, whose path reaches table_ready, is clocked by a buffer of its own two levels above its leaf (c0_clock_split_*); every B0 tree buffer, the pins and the outline stay"
