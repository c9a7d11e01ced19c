# =============================================================================
# idlepower.mk
# Simulator command lines of the idle-power check
# =============================================================================

IDLE_POWER_SIMULATOR := poppy

# Four-state runs with a fixed simulator seed. Files without a timescale,
# the bench among them, get 1 ns with 1 ps precision.
IDLE_POWER_SIM_OPTIONS := --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1

# $(call idle_power_rtl,FILE_LIST,TOPS,LOG,PLUSARGS,DEFINES)
idle_power_rtl = $(IDLE_POWER_SIMULATOR) sim $(IDLE_POWER_SIM_OPTIONS) $(addprefix +define+,$(5)) \
  -f $(1) $(addprefix --top ,$(2)) $(4) > $(3) 2>&1

# The kit's cell models run with their specify blocks off, so that the
# delayed copies of the pins follow the pins and no timing check fires.
# $(call idle_power_gates,FILE_LIST,TOPS,LOG,PLUSARGS,DEFINES)
idle_power_gates = $(IDLE_POWER_SIMULATOR) sim $(IDLE_POWER_SIM_OPTIONS) -nospecify $(addprefix +define+,$(5)) \
  -f $(1) $(addprefix --top ,$(2)) $(4) > $(3) 2>&1
