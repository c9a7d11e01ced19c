# =============================================================================
# acs_station.toml
# Sign-off configuration of the station top
# =============================================================================

include = "signoff/acs_station.limits.toml"
design  = "design.json"

# Hardened partition views, moved with -D port_views=FOLDER
[vars]
port_views = "build/acs_port/views"

[files]
synth = "build/acs_station/synth/acs_station.v"
def   = "build/acs_station/final/acs_station.def"
gds   = "build/acs_station/final/acs_station.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/acs_station.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acs_station.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "acs_port"
lef  = "$port_views/acs_port.lef"
gds  = "$port_views/acs_port.gds"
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

# A core reset clears the violation counters with the drops on their way.
[[fault]]
patch = "tests/faults/violation_increment_reset.patch"
fails = "bench:run/test=core_reset"
