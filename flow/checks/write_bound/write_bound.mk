# =============================================================================
# write_bound.mk
# Core-period margin of the table-write bound
# =============================================================================

include tools/write_bound.mk

# Sources and bench
WRITE_BOUND_SOURCE ?= build/c1/src
WRITE_BOUND_LABEL  := $(notdir $(patsubst %/src,%,$(patsubst %/,%,$(WRITE_BOUND_SOURCE))))
WRITE_BOUND_DESIGN ?= designs/$(STATION)_$(WRITE_BOUND_LABEL).json
WRITE_BOUND_DIR    := $(BUILD)/checks/write_bound/$(WRITE_BOUND_LABEL)
WRITE_BOUND_FILES   = $(addprefix $(WRITE_BOUND_SOURCE)/model/,icg_cell.sv fakeram7_128x64.sv fakeram_256x128.sv) \
                      $(sort $(wildcard $(WRITE_BOUND_SOURCE)/rtl/*.sv)) \
                      $(WRITE_BOUND_SOURCE)/model/acs_model_pkg.sv \
                      $(addprefix $(WRITE_BOUND_SOURCE)/tb/,acs_tb_pkg.sv acs_station_tb.sv)

# The thread count is fixed, so that every run of the search is the same
# build.
WRITE_BOUND_THREADS := 4
WRITE_BOUND_SEED    ?= 1

# Bound and its budget in APB cycles and core edges
WRITE_BOUND_APB_CYCLES        ?= 8
WRITE_BOUND_ACCESS_CYCLES     := 2
WRITE_BOUND_CROSSING_CYCLES   := 3
WRITE_BOUND_REQUEST_EDGES     := 3
WRITE_BOUND_ACKNOWLEDGE_EDGES := 27

# Worst-case writes of the run
WRITE_BOUND_TESTS     := table_writes,window_move
WRITE_BOUND_SCENARIOS := --scenario 'read bursts, egress high' --scenario 'egress held at every port'

# The slow end of the search is 1.6 ns, at which 10 ns is 6.25 core cycles.
# The bench starts each swept write in a window of 0.3 core cycles of APB
# phase, and a quarter-cycle step always reaches it, while at 1.5 ns or 2 ns
# it can wait for ever. Near a period that divides 10 ns the phase moves
# slowly, so the watchdog gets five times its default.
WRITE_BOUND_SLOW_NS     := 1.600
WRITE_BOUND_CYCLE_LIMIT := 2000000

# $(call write_bound_check,BOUND,DIR)
write_bound_check = rm -rf $(2) && mkdir -p $(2) && printf '%s\n' $(WRITE_BOUND_FILES) > $(2)/files.f && \
  python3 flow/checks/write_bound/write_bound.py --label $(WRITE_BOUND_LABEL) --source $(WRITE_BOUND_SOURCE) \
    --design $(WRITE_BOUND_DESIGN) --out $(2) $(WRITE_BOUND_SCENARIOS) \
    --plusarg +test=$(WRITE_BOUND_TESTS) --plusarg +seed=$(WRITE_BOUND_SEED) --plusarg +cycle_limit=$(WRITE_BOUND_CYCLE_LIMIT) \
    --bound $(1) --access-cycles $(WRITE_BOUND_ACCESS_CYCLES) --crossing-cycles $(WRITE_BOUND_CROSSING_CYCLES) \
    --request-edges $(WRITE_BOUND_REQUEST_EDGES) --acknowledge-edges $(WRITE_BOUND_ACKNOWLEDGE_EDGES) \
    --slow-ns $(WRITE_BOUND_SLOW_NS) -- \
    $(call write_bound_simulate,$(2)/files.f,acs_station_tb,$(2)/cache,$(WRITE_BOUND_THREADS))

.PHONY: write-bound-margin write-bound-margin-rejects

write-bound-margin:
	@test -n "$(wildcard $(WRITE_BOUND_SOURCE)/rtl/*.sv)" || \
	  { echo "FAIL write-bound-margin $(WRITE_BOUND_LABEL): no sources in $(WRITE_BOUND_SOURCE)"; exit 1; }
	@echo "write-bound-margin $(WRITE_BOUND_LABEL): bisection of the core period"
	@$(call write_bound_check,$(WRITE_BOUND_APB_CYCLES),$(WRITE_BOUND_DIR))

# A bound of 7 APB cycles must fail at the nominal period already, where the
# worst writes take 8.
WRITE_BOUND_REJECTS_DIR := $(WRITE_BOUND_DIR)_rejects

write-bound-margin-rejects:
	@if ( $(call write_bound_check,7,$(WRITE_BOUND_REJECTS_DIR)) ) > $(WRITE_BOUND_REJECTS_DIR).log 2>&1; then \
	  cat $(WRITE_BOUND_REJECTS_DIR).log; echo "FAIL write-bound-margin-rejects: the check passed a bound of 7"; exit 1; \
	fi
	@if grep -q '^FAIL write-bound-margin $(WRITE_BOUND_LABEL): the bound is not kept at the nominal period' \
	    $(WRITE_BOUND_REJECTS_DIR)/report.txt 2> /dev/null; then \
	  grep '^FAIL write-bound-margin' $(WRITE_BOUND_REJECTS_DIR)/report.txt; \
	  echo "PASS write-bound-margin-rejects: a bound of 7 fails at the nominal period"; \
	else \
	  cat $(WRITE_BOUND_REJECTS_DIR).log; echo "FAIL write-bound-margin-rejects: the check failed for another reason"; exit 1; \
	fi
