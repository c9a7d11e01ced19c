# =============================================================================
# simchecks.mk
# Simulator command lines of the scan and reset checks
# =============================================================================

SIMULATOR := poppy

# Every run is four-state with registers starting at X. Files without a
# timescale get 1 ns.
SIMULATION_OPTIONS := --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps

# $(call simulate,FILE_LIST,TOP,LOG,DEFINES,PLUSARGS)
simulate = $(SIMULATOR) sim $(SIMULATION_OPTIONS) $(addprefix +define+,$(4)) \
  -f $(1) --top $(2) $(5) > $(3) 2>&1

# Netlists run on the kit's cell models with their specify blocks off, so
# the delayed copies of the pins follow the pins and no timing check fires.
# $(call simulate_gates,FILE_LIST,TOP,LOG,DEFINES,PLUSARGS)
simulate_gates = $(SIMULATOR) sim $(SIMULATION_OPTIONS) -nospecify $(addprefix +define+,$(4)) \
  -f $(1) --top $(2) $(5) > $(3) 2>&1
