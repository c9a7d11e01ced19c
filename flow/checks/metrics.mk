# =============================================================================
# metrics.mk
# Metric checks, flat timing and their rejects targets
# =============================================================================

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------

# A0 is checked on its final stage, a later revision (REVISION=B0) on the
# outputs of its ECO stage, with reports in folders of its own. A speed
# grade is checked on its own final stage at the revision of its figures.
# The constraints read the revision and the grade from the environment of
# every session.
REVISION ?= A0
ifndef REVISION_NAME
REVISION_NAME := $(shell echo '$(REVISION)' | tr A-Z a-z)
endif
REVISION_SUFFIX ?= $(if $(filter A0,$(CHECK_REVISION)),,_$(REVISION_NAME))

METRICS_DIR     ?= $(BUILD)/checks/metrics$(REVISION_SUFFIX)
METRICS_REJECTS ?= $(METRICS_DIR)/rejects
METRICS_CORNERS := slow fast

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

ifeq ($(CHECK_REVISION),A0)
PORT_FINAL_DIR    ?= $(PORT_DIR)/final
STATION_FINAL_DIR ?= $(STATION_DIR)/final
METRICS_PORT_LEF  ?= $(STATION_PORT_LEF)
else
PORT_FINAL_DIR    ?= $(PORT_DIR)/$(REVISION_NAME)
STATION_FINAL_DIR ?= $(STATION_DIR)/$(REVISION_NAME)
METRICS_PORT_LEF  ?= $(PORT_DIR)/$(REVISION_NAME)_views/$(PORT).lef
endif

# Databases may be given as .odb or .def.
METRICS_PORT_DB    ?= $(PORT_FINAL_DIR)/$(PORT).odb
METRICS_STATION_DB ?= $(STATION_FINAL_DIR)/$(STATION).odb

METRICS_PORT_NETLIST    ?= $(PORT_FINAL_DIR)/$(PORT).v
METRICS_STATION_NETLIST ?= $(STATION_FINAL_DIR)/$(STATION).v

# The kit has one set of extraction rules, so one SPEF serves both corners.
# The hand-off holds that one SPEF per level, named for the nominal RC corner.
METRICS_PORT_SPEF_slow    ?= $(PORT_FINAL_DIR)/$(PORT).spef
METRICS_PORT_SPEF_fast    ?= $(PORT_FINAL_DIR)/$(PORT).spef
METRICS_STATION_SPEF_slow ?= $(STATION_FINAL_DIR)/$(STATION).spef
METRICS_STATION_SPEF_fast ?= $(STATION_FINAL_DIR)/$(STATION).spef

# The bad layouts of the rejects targets start from the partition's clock
# tree stage.
METRICS_CASE_DB ?= $(PORT_DIR)/cts/$(PORT).odb

METRICS_PORT_ENV    = DESIGN=$(PORT) BUILD_DIR=$(PORT_DIR) SDC_FILE=$(PORT_SDC) REVISION=$(REVISION)
METRICS_STATION_ENV = DESIGN=$(STATION) BUILD_DIR=$(STATION_DIR) SDC_FILE=$(STATION_SDC) REVISION=$(REVISION) \
                      MACRO_LEFS="$(MACRO_LEFS) $(METRICS_PORT_LEF)"

# -----------------------------------------------------------------------------
# Sessions and verdicts
# -----------------------------------------------------------------------------

# A session that reaches its closing line counts as run, whether its targets
# pass or not, and check.rpt keeps its PASS and FAIL lines. A crash leaves
# no closing line, which the collection below reports as a failure.
# $(call metrics_session,SCRIPT,DIR,ENVIRONMENT)
metrics_session = rm -f $(2)/check.log $(2)/check.rpt && \
  { ( $(call layout,$(1),$(2)/check.log,$(3)) ) > /dev/null || true; } && \
  { grep -E '^(PASS|FAIL) |^[a-z].*: (PASS|FAIL) \(' $(2)/check.log > $(2)/check.rpt || true; }

# Prints the PASS and FAIL lines of the named targets from each report, and
# a FAIL line for a report without its closing line or without such targets.
# $(call metrics_collect,REPORTS,TARGET_PATTERN)
metrics_collect = for report in $(1); do \
    if ! grep -qE '^[a-z].*: (PASS|FAIL) \(' $$report 2> /dev/null; then \
      echo "FAIL $$report: the check stopped before its verdict," \
        "$$(grep -m 1 -E '^(\[ERROR|Error)' $${report%.rpt}.log 2> /dev/null || echo 'no log')"; \
      continue; \
    fi; \
    lines=$$(grep -E '^(PASS|FAIL) $(2)' $$report || true); \
    if [ -z "$$lines" ]; then \
      echo "FAIL $$report: no line for $(2)"; \
    else \
      echo "$$lines"; \
    fi; \
  done

# $(call metrics_verdict,SUMMARY,TITLE)
metrics_verdict = cat $(1) && \
  if grep -q '^FAIL' $(1); then echo "$(2): FAIL"; exit 1; fi && \
  echo "$(2): PASS"

# -----------------------------------------------------------------------------
# Database metrics and partition skew
# -----------------------------------------------------------------------------

$(METRICS_DIR)/$(PORT)/check.rpt: FORCE
	@echo "metrics $(PORT)"
	@$(call metrics_session,flow/checks/metrics.tcl,$(@D),$(METRICS_PORT_ENV) METRICS_DB=$(METRICS_PORT_DB))

$(METRICS_DIR)/$(STATION)/check.rpt: FORCE
	@echo "metrics $(STATION)"
	@$(call metrics_session,flow/checks/metrics.tcl,$(@D),$(METRICS_STATION_ENV) METRICS_DB=$(METRICS_STATION_DB))

$(METRICS_DIR)/skew_%/check.rpt: FORCE
	@echo "skew $(PORT) $*"
	@$(call metrics_session,flow/checks/metrics_skew.tcl,$(@D),$(METRICS_PORT_ENV) METRICS_CORNER=$* \
	  METRICS_REPORTS=$(@D) METRICS_NETLIST=$(METRICS_PORT_NETLIST) METRICS_SPEF=$(METRICS_PORT_SPEF_$*))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# One session per corner gives setup and hold in both modes and the skew
# across the hierarchy.
$(METRICS_DIR)/flat_%/check.rpt: FORCE
	@echo "flat timing $*"
	@$(call metrics_session,flow/checks/flat_timing.tcl,$(@D),BUILD_DIR=$(STATION_DIR) SDC_FILE=$(STATION_SDC) \
	  REVISION=$(REVISION) METRICS_CORNER=$* METRICS_REPORTS=$(@D) \
	  FLAT_PORT_NETLIST=$(METRICS_PORT_NETLIST) FLAT_STATION_NETLIST=$(METRICS_STATION_NETLIST) \
	  FLAT_PORT_SPEF=$(METRICS_PORT_SPEF_$*) FLAT_STATION_SPEF=$(METRICS_STATION_SPEF_$*))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

METRICS_REPORTS := $(METRICS_DIR)/$(PORT)/check.rpt $(METRICS_DIR)/$(STATION)/check.rpt \
                   $(foreach corner,$(METRICS_CORNERS),$(METRICS_DIR)/skew_$(corner)/check.rpt)
FLAT_REPORTS    := $(foreach corner,$(METRICS_CORNERS),$(METRICS_DIR)/flat_$(corner)/check.rpt)

.PHONY: metrics flat-timing

metrics: $(METRICS_REPORTS) $(FLAT_REPORTS)
	@{ $(call metrics_collect,$(METRICS_REPORTS),.); \
	   $(call metrics_collect,$(FLAT_REPORTS),(parasitics|skew)); } > $(METRICS_DIR)/metrics.rpt
	@$(call metrics_verdict,$(METRICS_DIR)/metrics.rpt,metrics)

flat-timing: $(FLAT_REPORTS)
	@$(call metrics_collect,$(FLAT_REPORTS),(parasitics|setup|hold)) > $(METRICS_DIR)/flat_timing.rpt
	@$(call metrics_verdict,$(METRICS_DIR)/flat_timing.rpt,flat timing)

# =============================================================================
# Rejects
# =============================================================================

# Each target runs a check on an input that breaks its target and passes
# only when the check exits with a failure and names the expected one.
# $(call metrics_reject,NAME,SCRIPT,ENVIRONMENT,EXPECTED_LINE)
metrics_reject = rm -f $(METRICS_REJECTS)/$(1)/check.log && \
  if ( $(call layout,$(2),$(METRICS_REJECTS)/$(1)/check.log,$(3)) ) > /dev/null; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  fi && \
  grep -E '^FAIL $(4)' $(METRICS_REJECTS)/$(1)/check.log && \
  grep -qE '^[a-z].*: FAIL \(' $(METRICS_REJECTS)/$(1)/check.log && \
  echo "$(1): rejected as expected"

# $(call metrics_case,CASE,INPUT,OUTPUT,ENVIRONMENT)
metrics_case = $(call layout,flow/checks/metrics_cases.tcl,$(dir $(3))$(1).log,$(4) \
  METRICS_CASE=$(1) METRICS_CASE_IN=$(2) METRICS_CASE_OUT=$(3))

.PHONY: metrics-rejects utilization-rejects slvt-share-rejects hold-buffers-rejects \
        channels-rejects skew-rejects flat-timing-rejects

# The partition outline made 25% taller
utilization-rejects:
	@rm -rf $(METRICS_REJECTS)/utilization
	@$(call metrics_case,wide_outline,$(METRICS_CASE_DB),$(METRICS_REJECTS)/utilization/wide_outline.odb,$(METRICS_PORT_ENV))
	@$(call metrics_reject,utilization,flow/checks/metrics.tcl,$(METRICS_PORT_ENV) \
	  METRICS_DB=$(METRICS_REJECTS)/utilization/wide_outline.odb,utilization .*below the band)

# Every cell of the partition swapped to SLVT
slvt-share-rejects:
	@rm -rf $(METRICS_REJECTS)/slvt_share
	@$(call metrics_case,slvt_swap,$(METRICS_CASE_DB),$(METRICS_REJECTS)/slvt_share/slvt_swap.odb,$(METRICS_PORT_ENV))
	@$(call metrics_reject,slvt_share,flow/checks/metrics.tcl,$(METRICS_PORT_ENV) \
	  METRICS_DB=$(METRICS_REJECTS)/slvt_share/slvt_swap.odb,slvt_share )

# Hold repair with a 40 ps margin
hold-buffers-rejects:
	@rm -rf $(METRICS_REJECTS)/hold_buffers
	@$(call metrics_case,hold_margin,$(METRICS_CASE_DB),$(METRICS_REJECTS)/hold_buffers/hold_margin.odb,$(METRICS_PORT_ENV))
	@$(call metrics_reject,hold_buffers,flow/checks/metrics.tcl,$(METRICS_PORT_ENV) \
	  METRICS_DB=$(METRICS_REJECTS)/hold_buffers/hold_margin.odb,hold_buffers )

# The top with u_port1 moved up, which leaves 20 um under it
CHANNELS_BAD := tests/cases/metrics/wide_channel.def

channels-rejects:
	@$(call metrics_reject,channels,flow/checks/metrics.tcl,$(METRICS_STATION_ENV) \
	  METRICS_DB=$(CHANNELS_BAD),channels .*over the limit: u_port0 north)

# A clock leaf buffer of the partition swapped to a delay cell
skew-rejects:
	@rm -rf $(METRICS_REJECTS)/skew
	@$(call metrics_case,slow_leaf,$(METRICS_PORT_NETLIST),$(METRICS_REJECTS)/skew/slow_leaf.v,$(METRICS_PORT_ENV))
	@$(call metrics_reject,skew,flow/checks/metrics_skew.tcl,$(METRICS_PORT_ENV) METRICS_CORNER=slow \
	  METRICS_REPORTS=$(METRICS_REJECTS)/skew METRICS_NETLIST=$(METRICS_REJECTS)/skew/slow_leaf.v \
	  METRICS_SPEF=$(METRICS_PORT_SPEF_slow),skew_clk )

# The top's SPEF cut short after its first net
FLAT_TIMING_BAD := tests/cases/metrics/truncated_top.spef

flat-timing-rejects:
	@$(call metrics_reject,flat_timing,flow/checks/flat_timing.tcl,BUILD_DIR=$(STATION_DIR) \
	  SDC_FILE=$(STATION_SDC) REVISION=$(REVISION) METRICS_CORNER=slow METRICS_REPORTS=$(METRICS_REJECTS)/flat_timing \
	  FLAT_PORT_NETLIST=$(METRICS_PORT_NETLIST) FLAT_STATION_NETLIST=$(METRICS_STATION_NETLIST) \
	  FLAT_PORT_SPEF=$(METRICS_PORT_SPEF_slow) FLAT_STATION_SPEF=$(FLAT_TIMING_BAD),parasitics )

metrics-rejects: utilization-rejects slvt-share-rejects hold-buffers-rejects channels-rejects skew-rejects
