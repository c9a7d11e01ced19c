# =============================================================================
# floorplan_pins.tcl
# North-edge pins where C1 has them
# =============================================================================

# The IO placer puts the north pins by the netlist that they drive, which
# D0 changes, while the chip's integration keeps C1's pins. Each north pin
# therefore goes back to the place and layer of release 1.3.
source flow/d0/acs_station/north_pins.tcl
