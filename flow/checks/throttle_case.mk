# =============================================================================
# throttle_case.mk
# Directed throttle stream on the RTL and on its mutant
# =============================================================================

ifndef simulate
include tools/simchecks.mk
endif

THROTTLE_CASE_DIR    ?= $(BUILD)/checks/throttle_case
THROTTLE_SEARCH      ?= $(BUILD)/throttle/throttle_search
THROTTLE_CASE_STREAM := tests/cases/throttle/wait_term.txt

# The stream breaks the latency rule once the throttle drops its charge for
# a qf that waits at HX with BR empty, given one table-write bubble. The
# search offers only the qfs that a link layer can send. It takes about 9
# minutes and 4.6 GB.
THROTTLE_CASE_SEARCH := 4 24 2 4 5 6 28 5 0

# The stall stream breaks the latency rule under the previous stall charge
# (5S for a qf taken in a cycle in which the stages stop), given one bubble.
# The search starts from twelve cycles of one-group qfs, which fill TA to
# ER, and then offers link-layer qfs of one, five and six groups. It takes
# about 5 minutes and 5 GB. The bubble comes after a cycle in which HX
# assigns no slot, where a pending write enters TA, so no table write can
# place it there and the bench plays the stream without it.
STALL_CASE_STREAM := tests/cases/throttle/stall_charge.txt
STALL_CASE_SEARCH := --stall=charge --fill=12 --early --groups=156 4 24 2 4 5 6 28 5 4

# The mutant holds br_held_next at 1 inside '~br_held_next' of the slot count.
THROTTLE_CASE_TERM   := ~br_held_next)
THROTTLE_CASE_MUTANT := ~1'b1)

THROTTLE_CASE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
THROTTLE_CASE_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
THROTTLE_CASE_MODELS := model/icg_cell.sv model/fakeram7_128x64.sv model/fakeram_256x128.sv
THROTTLE_CASE_ARGS   := +test=throttle_case +stream=$(THROTTLE_CASE_STREAM)

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

# The committed stream must be the one that the search writes today.
.PHONY: throttle-case-stream
throttle-case-stream: $(THROTTLE_SEARCH)
	@mkdir -p $(THROTTLE_CASE_DIR)
	@status=0; $(THROTTLE_SEARCH) $(THROTTLE_CASE_SEARCH) $(THROTTLE_CASE_DIR)/wait_term.txt \
	  > $(THROTTLE_CASE_DIR)/search.txt 2> $(THROTTLE_CASE_DIR)/search.log || status=$$?; \
	  cat $(THROTTLE_CASE_DIR)/search.txt; \
	  if [ $$status -ne 1 ] || ! grep -q VIOLATION $(THROTTLE_CASE_DIR)/search.txt; then \
	    echo "FAIL throttle-case-stream: the search found no violation (exit $$status)"; exit 1; fi
	@sed 's#throttle_search .* $(THROTTLE_CASE_DIR)/wait_term.txt#throttle_search $(THROTTLE_CASE_SEARCH) $(THROTTLE_CASE_STREAM)#' \
	  $(THROTTLE_CASE_DIR)/wait_term.txt > $(THROTTLE_CASE_DIR)/wait_term.cmp
	@diff $(THROTTLE_CASE_STREAM) $(THROTTLE_CASE_DIR)/wait_term.cmp || \
	  { echo "FAIL throttle-case-stream: $(THROTTLE_CASE_STREAM) differs from the search"; exit 1; }
	@echo "PASS throttle-case-stream"

.PHONY: stall-case-stream
stall-case-stream: $(THROTTLE_SEARCH)
	@mkdir -p $(THROTTLE_CASE_DIR)
	@status=0; $(THROTTLE_SEARCH) $(STALL_CASE_SEARCH) $(THROTTLE_CASE_DIR)/stall_charge.txt \
	  > $(THROTTLE_CASE_DIR)/stall_search.txt 2> $(THROTTLE_CASE_DIR)/stall_search.log || status=$$?; \
	  cat $(THROTTLE_CASE_DIR)/stall_search.txt; \
	  if [ $$status -ne 1 ] || ! grep -q VIOLATION $(THROTTLE_CASE_DIR)/stall_search.txt; then \
	    echo "FAIL stall-case-stream: the search found no violation (exit $$status)"; exit 1; fi
	@sed 's#throttle_search .* $(THROTTLE_CASE_DIR)/stall_charge.txt#throttle_search $(STALL_CASE_SEARCH) $(STALL_CASE_STREAM)#' \
	  $(THROTTLE_CASE_DIR)/stall_charge.txt > $(THROTTLE_CASE_DIR)/stall_charge.cmp
	@diff $(STALL_CASE_STREAM) $(THROTTLE_CASE_DIR)/stall_charge.cmp || \
	  { echo "FAIL stall-case-stream: $(STALL_CASE_STREAM) differs from the search"; exit 1; }
	@echo "PASS stall-case-stream"

# -----------------------------------------------------------------------------
# Directed runs
# -----------------------------------------------------------------------------

$(THROTTLE_CASE_DIR)/mutant/port_front.sv: rtl/port_front.sv
	@mkdir -p $(dir $@)
	@sed "s/$(THROTTLE_CASE_TERM)/$(THROTTLE_CASE_MUTANT)/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "FAIL throttle-case: the slot count term was not found"; rm -f $@; exit 1; }

# $(call throttle_case_files,DIR,PORT_FRONT)
throttle_case_files = mkdir -p $(1) && printf '%s\n' $(THROTTLE_CASE_MODELS) \
  $(patsubst rtl/port_front.sv,$(2),$(THROTTLE_CASE_RTL)) $(THROTTLE_CASE_BENCH) > $(1)/files.f

# The RTL must pass, and the mutant must fail, on the latency of a qf or on a
# qf taken before the specified throttle takes it, and on nothing else.
.PHONY: throttle-case
throttle-case: $(THROTTLE_CASE_DIR)/mutant/port_front.sv $(THROTTLE_CASE_STREAM)
	@$(call throttle_case_files,$(THROTTLE_CASE_DIR)/rtl,rtl/port_front.sv)
	@$(call throttle_case_files,$(THROTTLE_CASE_DIR)/mutant,$(THROTTLE_CASE_DIR)/mutant/port_front.sv)
	@$(call simulate,$(THROTTLE_CASE_DIR)/rtl/files.f,acs_station_tb,$(THROTTLE_CASE_DIR)/rtl/run.log,,$(THROTTLE_CASE_ARGS)) || true
	@$(call simulate,$(THROTTLE_CASE_DIR)/mutant/files.f,acs_station_tb,$(THROTTLE_CASE_DIR)/mutant/run.log,,$(THROTTLE_CASE_ARGS)) || true
	@grep -E '^(latency|MISMATCH|BENCH)' $(THROTTLE_CASE_DIR)/rtl/run.log | sed 's/^/rtl:    /'
	@grep -E '^(latency|MISMATCH|BENCH)' $(THROTTLE_CASE_DIR)/mutant/run.log | sed 's/^/mutant: /'
	@grep -q '^BENCH PASS$$' $(THROTTLE_CASE_DIR)/rtl/run.log && \
	  ! grep -q -E '^(BENCH FAIL|MISMATCH)' $(THROTTLE_CASE_DIR)/rtl/run.log || \
	  { echo "FAIL throttle-case: the RTL does not pass"; exit 1; }
	@grep -q '^BENCH FAIL' $(THROTTLE_CASE_DIR)/mutant/run.log && \
	  grep -q '^MISMATCH' $(THROTTLE_CASE_DIR)/mutant/run.log || \
	  { echo "FAIL throttle-case: the mutant passes"; exit 1; }
	@! grep '^MISMATCH' $(THROTTLE_CASE_DIR)/mutant/run.log | grep -Evq ' latency [0-9]+ cycles|before the throttle allows' || \
	  { echo "FAIL throttle-case: the mutant fails for another reason"; exit 1; }
	@echo "PASS throttle-case: the RTL passes and the mutant fails"
