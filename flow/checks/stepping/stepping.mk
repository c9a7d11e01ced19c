# =============================================================================
# stepping.mk
# ID and STATUS stepping of each source set
# =============================================================================

ifndef simulate
include tools/simchecks.mk
endif

STEPPING_DIR := $(BUILD)/checks/stepping
STEPPING_TB  := flow/checks/stepping/stepping_tb.sv

# A0, B0 and g1125 take rtl/ as released, which design.json lists. C0 and C1
# take their patched copies. The expected STATUS bits 15:8 are in hex.
STEPPING_RTL_DESIGN := design.json
STEPPING_C0_DESIGN  := designs/$(STATION)_c0.json
STEPPING_C1_DESIGN  := designs/$(STATION)_c1.json
STEPPING_RTL ?= 00
STEPPING_C0  ?= 00
STEPPING_C1  ?= C1

# Each set's report holds the bench's verdict lines. A set whose sources are
# missing, or whose run ends without the summary line, fails.
# $(call stepping_run,LABEL,DESIGN,EXPECTED)
stepping_run = rm -rf $(STEPPING_DIR)/$(1) && mkdir -p $(STEPPING_DIR)/$(1) && start=$$(date +%s) && status=0 && \
  { python3 flow/checks/stepping/design_files.py --design $(2) --label $(1) --out $(STEPPING_DIR)/$(1) \
      > $(STEPPING_DIR)/$(1)/sources.txt || status=$$?; } && \
  if [ $$status -eq 0 ]; then \
    echo $(STEPPING_TB) >> $(STEPPING_DIR)/$(1)/files.f; \
    $(call simulate,$(STEPPING_DIR)/$(1)/files.f,stepping_tb,$(STEPPING_DIR)/$(1)/simulation.log,, \
      $$(cat $(STEPPING_DIR)/$(1)/plusargs.txt) +label=$(1) +stepping=$(3)) || status=$$?; \
  fi && \
  seconds=$$(( $$(date +%s) - start )) && \
  { cat $(STEPPING_DIR)/$(1)/sources.txt; \
    grep -E '^(PASS|FAIL) stepping |^stepping ' $(STEPPING_DIR)/$(1)/simulation.log 2> /dev/null || true; \
    grep -q '^stepping $(1): ' $(STEPPING_DIR)/$(1)/simulation.log 2> /dev/null || \
      echo "FAIL stepping $(1): no verdict, exit status $$status"; \
    echo "simulation: $$seconds s, exit status $$status"; } > $(STEPPING_DIR)/$(1)/report.txt && \
  cat $(STEPPING_DIR)/$(1)/report.txt && [ $$status -eq 0 ] && grep -q '^stepping $(1): PASS' $(STEPPING_DIR)/$(1)/report.txt

# $(call stepping_row,LABEL,EXPECTED)
stepping_row = { sed -n "s/^stepping $(1): \([A-Z]*\), ID \(.*\), STATUS \(.*\), stepping \(.*\), expected \(.*\)$$/$(1) \2 \3 \4 \5 \1/p" \
  $(STEPPING_DIR)/$(1)/report.txt 2> /dev/null | grep . || echo "$(1) - - - 8'h$$(echo $(2) | tr A-F a-f) FAIL"; }

.PHONY: stepping-check

stepping-check:
	@mkdir -p $(STEPPING_DIR); status=0; \
	  ( $(call stepping_run,rtl,$(STEPPING_RTL_DESIGN),$(STEPPING_RTL)) ) || status=1; \
	  ( $(call stepping_run,c0,$(STEPPING_C0_DESIGN),$(STEPPING_C0)) ) || status=1; \
	  ( $(call stepping_run,c1,$(STEPPING_C1_DESIGN),$(STEPPING_C1)) ) || status=1; \
	  { echo "STATUS bits 15:8 and ID read over APB. rtl holds A0, B0 and g1125 ($(STEPPING_RTL_DESIGN)),"; \
	    echo "c0 and c1 the patched copies that $(STEPPING_C0_DESIGN) and $(STEPPING_C1_DESIGN) name."; \
	    echo; \
	    { echo "Set ID STATUS Stepping Expected Verdict"; \
	      $(call stepping_row,rtl,$(STEPPING_RTL)); $(call stepping_row,c0,$(STEPPING_C0)); \
	      $(call stepping_row,c1,$(STEPPING_C1)); } | awk '{printf "%-4s  %-12s  %-12s  %-8s  %-8s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6}'; \
	    echo; \
	    cat $(STEPPING_DIR)/rtl/report.txt $(STEPPING_DIR)/c0/report.txt $(STEPPING_DIR)/c1/report.txt; \
	  } > $(STEPPING_DIR)/report.txt || status=1; \
	  if [ $$status -eq 0 ]; then echo "stepping-check: PASS for rtl, c0 and c1"; else echo "stepping-check: FAIL"; fi \
	    | tee -a $(STEPPING_DIR)/report.txt; \
	  exit $$status

# The C0 sources read with C1 expected must fail on the stepping line alone.
STEPPING_REJECTS_LABEL := c0_expecting_c1

.PHONY: stepping-check-rejects
stepping-check-rejects:
	@if ( $(call stepping_run,$(STEPPING_REJECTS_LABEL),$(STEPPING_C0_DESIGN),C1) ) > /dev/null 2>&1; then \
	  cat $(STEPPING_DIR)/$(STEPPING_REJECTS_LABEL)/report.txt; \
	  echo "FAIL stepping-check-rejects: the C0 sources passed with C1 expected"; exit 1; \
	fi
	@cat $(STEPPING_DIR)/$(STEPPING_REJECTS_LABEL)/report.txt
	@if [ "$$(grep -c '^FAIL stepping $(STEPPING_REJECTS_LABEL) ' $(STEPPING_DIR)/$(STEPPING_REJECTS_LABEL)/report.txt)" = 1 ] && \
	    grep -q "^FAIL stepping $(STEPPING_REJECTS_LABEL) STATUS: .* stepping 8'h00, expected 8'hc1$$" \
	      $(STEPPING_DIR)/$(STEPPING_REJECTS_LABEL)/report.txt; then \
	  echo "PASS stepping-check-rejects: the C0 sources fail on the stepping alone"; \
	else \
	  echo "FAIL stepping-check-rejects: the check failed, but not on the stepping alone"; exit 1; \
	fi
