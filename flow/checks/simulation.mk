# =============================================================================
# simulation.mk
# Scan shift and four-state reset simulations
# =============================================================================

include tools/simchecks.mk

# =============================================================================
# Revision
# =============================================================================

# A0 is checked on its final stage, a later revision (REVISION=B0) on the
# outputs of its ECO stage, with reports in folders of its own. A speed
# grade is checked on its own final stage.
REVISION ?= A0
ifndef REVISION_NAME
REVISION_NAME := $(shell echo '$(REVISION)' | tr A-Z a-z)
endif
REVISION_SUFFIX ?= $(if $(filter A0,$(CHECK_REVISION)),,_$(REVISION_NAME))

SIM_DIR ?= $(BUILD)/checks/simulation$(REVISION_SUFFIX)
STATION_PORT_LEF ?= $(PORT_DIR)/views/$(PORT).lef

# =============================================================================
# Netlists and models
# =============================================================================

# The final netlists are taken once they exist. Until then each level's
# netlist is written from its placed database, with the scan outputs that
# the check stage's copy leaves out. A later revision has only its own.
ifeq ($(CHECK_REVISION),A0)
SIM_PORT_NETLIST    ?= $(firstword $(wildcard $(PORT_DIR)/final/$(PORT).v) $(SIM_DIR)/netlists/$(PORT).v)
SIM_STATION_NETLIST ?= $(firstword $(wildcard $(STATION_DIR)/final/$(STATION).v) $(SIM_DIR)/netlists/$(STATION).v)
else
SIM_PORT_NETLIST    ?= $(PORT_DIR)/$(REVISION_NAME)/$(PORT).v
SIM_STATION_NETLIST ?= $(STATION_DIR)/$(REVISION_NAME)/$(STATION).v
endif

NETLIST_SCRIPT := flow/checks/scan_shift/write_netlist.tcl

$(SIM_DIR)/netlists/$(PORT).v: $(PORT_DIR)/place/$(PORT).odb $(NETLIST_SCRIPT)
	$(call layout,$(NETLIST_SCRIPT),$(SIM_DIR)/netlists/$(PORT)/write_netlist.log,NETLIST_DB=$< NETLIST_FILE=$@)

$(SIM_DIR)/netlists/$(STATION).v: $(STATION_DIR)/place/$(STATION).odb $(STATION_PORT_LEF) $(NETLIST_SCRIPT)
	$(call layout,$(NETLIST_SCRIPT),$(SIM_DIR)/netlists/$(STATION)/write_netlist.log,NETLIST_DB=$< NETLIST_FILE=$@ \
	  MACRO_LEFS="$(MACRO_LEFS) $(STATION_PORT_LEF)")

# The kit's models are read where they lie and repeated for every threshold.
CELL_MODELS     := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SIM_CELLS       := $(SIM_DIR)/cells/asap7_cells.v
SRAM_MODELS     := model/fakeram7_128x64.sv model/fakeram_256x128.sv

$(SIM_CELLS): flow/checks/scan_shift/cell_models.py $(CELL_MODELS)
	python3 flow/checks/scan_shift/cell_models.py --out $@ $(CELL_MODELS) --lef $(CELL_LEFS)

# =============================================================================
# Scan shift
# =============================================================================

# The chains are stitched at placement, and an ECO stage keeps them, so
# every revision is measured against the placement's chain reports.
SCAN_DIR            := $(SIM_DIR)/scan_shift
SCAN_PORT_REPORT    ?= $(PORT_DIR)/place/reports/scan_chains.rpt
SCAN_PORT_ORDER     ?= $(PORT_DIR)/place/reports/scan_order.txt
SCAN_STATION_REPORT ?= $(STATION_DIR)/place/reports/scan_chains.rpt
SCAN_SEED           ?= 1
SCAN_CHECK          := python3 flow/checks/scan_shift/scan_check.py
SCAN_TB             := flow/checks/scan_shift/scan_shift_tb.sv

# Shifts random bits through every chain of one level for the longest
# reported chain plus 512 cycles, then measures each chain from the trace.
# $(call scan_shift,LEVEL,DIR,NETLISTS,DEFINES,REPORTS)
scan_shift = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(SIM_CELLS) $(SRAM_MODELS) $(3) $(SCAN_TB) > $(2)/files.f && \
  { cycles=$$($(SCAN_CHECK) cycles $(5) 2> $(2)/cycles.txt) || \
    { echo "FAIL scan-shift $(1): $$(cat $(2)/cycles.txt)" | tee $(2)/report.txt; exit 1; }; } && \
  start=$$(date +%s) && status=0 && \
  { $(call simulate_gates,$(2)/files.f,scan_shift_tb,$(2)/simulation.log,$(4),+cycles=$$cycles \
      +trace=$(2)/trace.txt +seed=$(SCAN_SEED)) || status=$$?; } && \
  seconds=$$(( $$(date +%s) - start )) && \
  { $(SCAN_CHECK) check --level $(1) --trace $(2)/trace.txt --out $(2)/check.txt $(5) > /dev/null || true; } && \
  { echo "netlists: $(strip $(3))"; \
    cat $(2)/check.txt 2> /dev/null || echo "FAIL scan-shift $(1): the trace was not checked"; \
    echo "simulation: $$cycles shift cycles in $$seconds s, exit status $$status"; \
    if [ $$status -ne 0 ]; then echo "FAIL scan-shift $(1): the simulator exited with status $$status"; fi; \
  } > $(2)/report.txt && \
  cat $(2)/report.txt && [ $$status -eq 0 ] && grep -q '^scan-shift $(1): PASS' $(2)/report.txt

SCAN_PORT_REPORTS    := --port-report $(SCAN_PORT_REPORT)
SCAN_STATION_REPORTS := --port-report $(SCAN_PORT_REPORT) --station-report $(SCAN_STATION_REPORT)

.PHONY: scan-shift scan-shift-rejects

# Both levels run even if the first fails, and the report holds both. The
# top's chains 0 to 31 pass through the four partition netlists.
scan-shift: $(SIM_CELLS) $(SIM_PORT_NETLIST) $(SIM_STATION_NETLIST)
	@status=0; \
	  ( $(call scan_shift,$(PORT),$(SCAN_DIR)/$(PORT),$(SIM_PORT_NETLIST),,$(SCAN_PORT_REPORTS)) ) || status=1; \
	  ( $(call scan_shift,$(STATION),$(SCAN_DIR)/$(STATION),$(SIM_PORT_NETLIST) $(SIM_STATION_NETLIST), \
	      STATION_LEVEL,$(SCAN_STATION_REPORTS)) ) || status=1; \
	  cat $(SCAN_DIR)/$(PORT)/report.txt $(SCAN_DIR)/$(STATION)/report.txt > $(SCAN_DIR)/report.txt || status=1; \
	  if [ $$status -eq 0 ]; then echo "scan-shift: PASS at both levels"; else echo "scan-shift: FAIL"; fi \
	    | tee -a $(SCAN_DIR)/report.txt; \
	  exit $$status

# A copy of the partition netlist in which chain 5 skips its flop at
# position 700 must fail on exactly that chain, one flop short and with the
# inversion parity flipped.
SCAN_BAD_DIR      := $(SIM_DIR)/scan_shift_rejects
SCAN_BAD_CHAIN    := 5
SCAN_BAD_POSITION := 700

scan-shift-rejects: $(SIM_CELLS) $(SIM_PORT_NETLIST)
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)/netlist
	python3 flow/checks/scan_shift/break_chain.py --netlist $(SIM_PORT_NETLIST) --order $(SCAN_PORT_ORDER) \
	  --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) --out $(SCAN_BAD_DIR)/netlist/$(PORT).v
	@if ( $(call scan_shift,$(PORT),$(SCAN_BAD_DIR)/run,$(SCAN_BAD_DIR)/netlist/$(PORT).v,,$(SCAN_PORT_REPORTS)) ) \
	    > $(SCAN_BAD_DIR)/run.log 2>&1; then \
	  cat $(SCAN_BAD_DIR)/run.log; echo "FAIL scan-shift-rejects: the check passed a broken chain"; exit 1; \
	fi
	@cat $(SCAN_BAD_DIR)/run/report.txt
	@bad=$$(grep -c '^FAIL scan-shift $(PORT) chain' $(SCAN_BAD_DIR)/run/report.txt || true); \
	  expected=$$(awk '$$1 == $(SCAN_BAD_CHAIN) {print $$4 - 1}' $(SCAN_PORT_REPORT)); \
	  if [ "$$bad" = 1 ] && [ -n "$$expected" ] && \
	     grep -q "^FAIL scan-shift $(PORT) chain $(SCAN_BAD_CHAIN): $$expected flops" $(SCAN_BAD_DIR)/run/report.txt; then \
	    echo "PASS scan-shift-rejects: chain $(SCAN_BAD_CHAIN) fails alone, measured at $$expected flops" \
	      | tee $(SCAN_BAD_DIR)/report.txt; \
	  else \
	    echo "FAIL scan-shift-rejects: expected chain $(SCAN_BAD_CHAIN) alone to fail at $$expected flops, $$bad chains failed" \
	      | tee $(SCAN_BAD_DIR)/report.txt; exit 1; \
	  fi

# =============================================================================
# Reset from unknown state
# =============================================================================

RESET_X_DIR    := $(SIM_DIR)/reset_x
RESET_X_TB     := flow/checks/reset_x/reset_x_tb.sv
RESET_X_GATES  := flow/checks/reset_x/gate_monitor.sv
ICG_MODEL      := model/icg_cell.sv
ifndef STATION_RTL_FILES
STATION_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATION_DESIGN)"))["files"]))')
endif

# Each reset is held for two cycles of its own clock, the shortest reset that
# the chip may give.
RESET_X_CYCLES  ?= 2
RESET_X_PLUSARGS = +reset_cycles=$(RESET_X_CYCLES) +apb_reset_cycles=$(RESET_X_CYCLES)

# Each run writes the verdict lines of the testbench as its report. A run
# without the summary line has crashed and fails, and so does a run without
# the summary of each extra check that it names (gates for the clock gate
# monitor).
# $(call reset_x,LABEL,DIR,FILES,SIMULATE,CHECKS)
reset_x = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(3) $(RESET_X_TB) > $(2)/files.f && start=$$(date +%s) && status=0 && \
  { $(call $(4),$(2)/files.f,reset_x_tb,$(2)/simulation.log,,$(RESET_X_PLUSARGS) +label=$(1)) || status=$$?; } && \
  seconds=$$(( $$(date +%s) - start )) && \
  { grep -E '^(PASS|FAIL) reset-x |^reset-x ' $(2)/simulation.log || true; \
    grep -q '^reset-x $(1): ' $(2)/simulation.log || \
      echo "FAIL reset-x $(1): no verdict, the simulator exited with status $$status"; \
    $(foreach check,$(5),grep -Eq '^(PASS|FAIL) reset-x $(check): ' $(2)/simulation.log || \
      echo "FAIL reset-x $(check): no summary, the simulator exited with status $$status";) \
    echo "simulation: $$seconds s, exit status $$status"; } > $(2)/report.txt && \
  cat $(2)/report.txt && [ $$status -eq 0 ] && grep -q '^reset-x $(1): PASS' $(2)/report.txt \
  $(foreach check,$(5),&& grep -q '^PASS reset-x $(check): ' $(2)/report.txt)

# The partition netlist replaces u_port0 under its own module name, and the
# kit's clock gate model then serves the RTL's clock gates as well.
RESET_X_MIXED   := $(RESET_X_DIR)/mixed
RESET_X_STATION := $(filter %/$(STATION).sv,$(STATION_RTL_FILES))

$(RESET_X_MIXED)/acs_port_netlist.v: $(SIM_PORT_NETLIST)
	@mkdir -p $(dir $@)
	sed 's/^module $(PORT) (/module acs_port_netlist (/' $< > $@
	@grep -q '^module acs_port_netlist (' $@

$(RESET_X_MIXED)/$(STATION).sv: $(RESET_X_STATION)
	@mkdir -p $(dir $@)
	sed 's/^  $(PORT) u_port0 (/  acs_port_netlist u_port0 (/' $< > $@
	@grep -q '^  acs_port_netlist u_port0 (' $@

.PHONY: reset-x reset-x-rejects reset-x-gates-rejects

# The clock gate monitor runs with the RTL only. In the netlist u_port0's
# gates are the kit's cells, with no clock_gate instance to bind to.
reset-x: $(SIM_CELLS) $(RESET_X_MIXED)/acs_port_netlist.v $(RESET_X_MIXED)/$(STATION).sv
	@status=0; \
	  ( $(call reset_x,rtl,$(RESET_X_DIR)/rtl, \
	      $(STATION_RTL_FILES) $(SRAM_MODELS) $(ICG_MODEL) $(RESET_X_GATES),simulate,gates) ) || status=1; \
	  ( $(call reset_x,u_port0_netlist,$(RESET_X_DIR)/u_port0_netlist, \
	      $(filter-out %/$(STATION).sv,$(STATION_RTL_FILES)) $(SRAM_MODELS) $(SIM_CELLS) \
	      $(RESET_X_MIXED)/acs_port_netlist.v $(RESET_X_MIXED)/$(STATION).sv,simulate_gates) ) || status=1; \
	  cat $(RESET_X_DIR)/rtl/report.txt $(RESET_X_DIR)/u_port0_netlist/report.txt \
	    > $(RESET_X_DIR)/report.txt || status=1; \
	  if [ $$status -eq 0 ]; then echo "reset-x: PASS on the RTL and with the u_port0 netlist"; \
	  else echo "reset-x: FAIL"; fi | tee -a $(RESET_X_DIR)/report.txt; \
	  exit $$status

# A copy of the RTL whose egress buffer leaves port_valid unreset must fail
# on egress<n>_valid, which then holds X for as long as egress_ready is low.
RESET_X_BAD_DIR := $(SIM_DIR)/reset_x_rejects

reset-x-rejects:
	@rm -rf $(RESET_X_BAD_DIR) && mkdir -p $(RESET_X_BAD_DIR)
	python3 flow/checks/reset_x/remove_reset.py --out $(RESET_X_BAD_DIR)/rtl --file egress_buffer.sv \
	  --register port_valid $(STATION_RTL_FILES)
	@if ( $(call reset_x,rtl,$(RESET_X_BAD_DIR)/run, \
	      $(addprefix $(RESET_X_BAD_DIR)/rtl/,$(notdir $(STATION_RTL_FILES))) $(SRAM_MODELS) $(ICG_MODEL),simulate) ) \
	    > $(RESET_X_BAD_DIR)/run.log 2>&1; then \
	  cat $(RESET_X_BAD_DIR)/run.log; echo "FAIL reset-x-rejects: the check passed RTL without the port_valid reset"; exit 1; \
	fi
	@cat $(RESET_X_BAD_DIR)/run/report.txt
	@if grep -q '^FAIL reset-x rtl egress0_valid: unknown' $(RESET_X_BAD_DIR)/run/report.txt && \
	    grep -q '^reset-x rtl: FAIL' $(RESET_X_BAD_DIR)/run/report.txt; then \
	  echo "PASS reset-x-rejects: egress0_valid is unknown after reset without the port_valid reset" \
	    | tee $(RESET_X_BAD_DIR)/report.txt; \
	else \
	  echo "FAIL reset-x-rejects: the check failed, but not on egress0_valid" | tee $(RESET_X_BAD_DIR)/report.txt; exit 1; \
	fi

# A copy of D0's RTL whose TA record gate loses the reset term of its enable
# must fail the gate check on that gate alone. The A0 RTL has no record
# gates, so the copy is always made from D0's sources, which make d0-sources
# writes.
RESET_X_GATES_BAD_DIR    := $(SIM_DIR)/reset_x_gates_rejects
RESET_X_GATES_BAD_FILE   := slot_check.sv
RESET_X_GATES_BAD_ENABLE := ta_record_enable
RESET_X_GATES_BAD_GATE   := u_ta_record_gate
RESET_X_D0_FILES          = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(D0_STATION_DESIGN)"))["files"]))')

reset-x-gates-rejects:
	@files="$(RESET_X_D0_FILES)"; missing="$(filter-out $(wildcard $(RESET_X_D0_FILES)),$(RESET_X_D0_FILES))"; \
	  if [ -z "$$files" ] || [ -n "$$missing" ]; then \
	    echo "FAIL reset-x-gates-rejects: D0 sources missing ($${missing:-$(D0_STATION_DESIGN)}), run make d0-sources"; \
	    exit 1; \
	  fi
	@rm -rf $(RESET_X_GATES_BAD_DIR) && mkdir -p $(RESET_X_GATES_BAD_DIR)/rtl
	cp $(RESET_X_D0_FILES) $(RESET_X_GATES_BAD_DIR)/rtl/
	sed -i 's/^\(  assign $(RESET_X_GATES_BAD_ENABLE) = .*\) | ~rst_sync_n;$$/\1;/' \
	  $(RESET_X_GATES_BAD_DIR)/rtl/$(RESET_X_GATES_BAD_FILE)
	@if grep -q '^  assign $(RESET_X_GATES_BAD_ENABLE) = .*rst_sync_n' $(RESET_X_GATES_BAD_DIR)/rtl/$(RESET_X_GATES_BAD_FILE) || \
	    ! grep -q '^  assign $(RESET_X_GATES_BAD_ENABLE) = ' $(RESET_X_GATES_BAD_DIR)/rtl/$(RESET_X_GATES_BAD_FILE); then \
	  echo "FAIL reset-x-gates-rejects: the reset term of $(RESET_X_GATES_BAD_ENABLE) was not removed"; exit 1; \
	fi
	@grep -n '^  assign $(RESET_X_GATES_BAD_ENABLE) = ' $(RESET_X_GATES_BAD_DIR)/rtl/$(RESET_X_GATES_BAD_FILE)
	@if ( $(call reset_x,rtl,$(RESET_X_GATES_BAD_DIR)/run, \
	      $(addprefix $(RESET_X_GATES_BAD_DIR)/rtl/,$(notdir $(RESET_X_D0_FILES))) $(SRAM_MODELS) $(ICG_MODEL) \
	      $(RESET_X_GATES),simulate,gates) ) > $(RESET_X_GATES_BAD_DIR)/run.log 2>&1; then \
	  cat $(RESET_X_GATES_BAD_DIR)/run.log; \
	  echo "FAIL reset-x-gates-rejects: the check passed a $(RESET_X_GATES_BAD_GATE) closed in reset"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) reset-x gate|^reset-x rtl:|^simulation:' $(RESET_X_GATES_BAD_DIR)/run/report.txt
	@failed=$$(grep -c '^FAIL reset-x gate ' $(RESET_X_GATES_BAD_DIR)/run/report.txt || true); \
	  named=$$(grep -c '^FAIL reset-x gate .*\.$(RESET_X_GATES_BAD_GATE): ' $(RESET_X_GATES_BAD_DIR)/run/report.txt || true); \
	  if [ "$$named" -gt 0 ] && [ "$$named" = "$$failed" ] && \
	     grep -q "^FAIL reset-x gates: $$named of " $(RESET_X_GATES_BAD_DIR)/run/report.txt; then \
	    echo "PASS reset-x-gates-rejects: $$named $(RESET_X_GATES_BAD_GATE) instances fail alone without the reset term" \
	      | tee $(RESET_X_GATES_BAD_DIR)/report.txt; \
	  else \
	    echo "FAIL reset-x-gates-rejects: expected $(RESET_X_GATES_BAD_GATE) alone to fail, $$named of $$failed failing gates are" \
	      | tee $(RESET_X_GATES_BAD_DIR)/report.txt; exit 1; \
	  fi
