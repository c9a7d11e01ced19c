# =============================================================================
# register_list.tcl
# Flat netlist of the design's registers
# =============================================================================

yosys -import

# Design files
# The clock gate and the SRAMs stay black boxes, because they are a kit
# cell and macros, not registers of the design.
set options [list --threads $::env(ACTIVITY_THREADS) --top $::env(ACTIVITY_TOP)]
foreach macro $::env(ACTIVITY_MACROS) {
  lappend options --blackboxed-module $macro
}
read_slang {*}$options {*}$::env(ACTIVITY_FILES)

# Flat registers
# The pass goes through the yosys command, because proc is Tcl's own.
hierarchy -check -top $::env(ACTIVITY_TOP)
yosys proc
flatten
stat

write_json $::env(ACTIVITY_NETLIST)
