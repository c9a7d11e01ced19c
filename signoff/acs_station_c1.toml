# =============================================================================
# acs_station_c1.toml
# C1 sign-off configuration of the station top
# =============================================================================

include = "signoff/acs_station_c1.limits.toml"
design  = "designs/acs_station_c1.json"

# Build folder and the partition's C0 views, moved with -D NAME=FOLDER
[vars]
build      = "build"
port_views = "$build/acs_port/c0_views"

[files]
synth = "$build/acs_station/c1_synth/acs_station.v"
def   = "$build/acs_station/c1/acs_station.def"
gds   = "$build/acs_station/c1/acs_station.gds"

# =============================================================================
# Modes
# =============================================================================

# The A0 constraints, read at the B0 revision, whose figures C0 and C1 keep
[[mode]]
name = "func"
sdc  = ["constraints/acs_station.sdc"]
vars = { REVISION = "B0" }

[[mode]]
name = "shift"
sdc  = ["constraints/acs_station.sdc"]
vars = { REVISION = "B0" }

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["build/c1/src/model/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/c1/src/model/fakeram_256x128.sv"]

# The partition is C0's, and its own C0 run must pass on the same GDS
[[macro]]
name   = "acs_port"
lef    = "$port_views/acs_port.lef"
gds    = "$port_views/acs_port.gds"
report = "$build/signoff/acs_port_c0/report.json"
lib  = { slow = "$port_views/acs_port_slow.lib", typical = "$port_views/acs_port_typical.lib", fast = "$port_views/acs_port_fast.lib" }

# =============================================================================
# Crossings and inserted logic
# =============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_port*.rst_n"]
reason = "each hardened partition takes the raw core reset into its own two-stage reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asserted asynchronously and released through the top's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
reason = "APB reset, asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge", "u_table.clear_done", "u_log.nonempty"]
reason = "bridge request and acknowledge, core ready and log status, each one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write", "u_bridge.hold_address", "u_bridge.hold_wdata"]
to     = ["u_bridge.write_reg", "u_bridge.address_reg", "u_bridge.wdata_reg"]
reason = "request fields held stable on the APB side while the synchronized request enables their capture in the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.rdata_reg"]
to     = ["u_apb.prdata_reg"]
reason = "read data held stable in the core domain and captured on the APB side once the synchronized acknowledge arrives"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the APB4 slave ignores the protection type, as the interface specification states, and keeps the port for bus conformance"

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains during layout, and the RTL ties the scan outputs low"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "table_sequencer"
text   = ["default: begin"]
reason = "the state register is loaded only with the five named states and is reset before its first use, so codes 5 to 7 never occur"

# =============================================================================
# Planted faults
# =============================================================================

# The table sequencer asserts one table_ready pulse per request to a port.
[[fault]]
patch = "tests/faults/second_table_ready.patch"
fails = "bench"

# =============================================================================
# Frozen start and metal-only goals
# =============================================================================

# Only wires and vias on M1 to M3 may change. The cells, fill included, stay
# as C0 placed them, and the masks from V3 up are reused.
[frozen]
start  = "$build/acs_station/c0/acs_station.def"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "C1 is a metal-only change of the routed C0 top: the STATUS read term is built from the top's spare cells, every cell of C0 keeps its master and place, and only M1 to M3 with V1 and V2 are drawn again"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
