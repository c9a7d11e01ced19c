# =============================================================================
# pins.mk
# Pins and outline of D0 against C1
# =============================================================================

ifndef TECH_LEF
include flow/common/platform.mk
endif

# Layouts compared
D0_PINS_BUILD     ?= $(or $(BUILD),build)
D0_PINS_D0_BUILD  ?= $(or $(D0_BUILD),$(D0_PINS_BUILD)/d0)
D0_PINS_PORT      ?= $(or $(PORT),acs_port)
D0_PINS_STATION   ?= $(or $(STATION),acs_station)
D0_PINS_DIR       ?= $(D0_PINS_BUILD)/checks/d0_pins

# C1 keeps C0's partition, so its partition view is C0's.
D0_PINS_C1_PORT_LEF ?= $(D0_PINS_BUILD)/$(D0_PINS_PORT)/c0_views/$(D0_PINS_PORT).lef
D0_PINS_C1_TOP_DEF  ?= $(D0_PINS_BUILD)/$(D0_PINS_STATION)/c1/$(D0_PINS_STATION).def
D0_PINS_D0_PORT_LEF ?= $(D0_PINS_D0_BUILD)/$(D0_PINS_PORT)/views/$(D0_PINS_PORT).lef
D0_PINS_D0_TOP_DEF  ?= $(D0_PINS_D0_BUILD)/$(D0_PINS_STATION)/final/$(D0_PINS_STATION).def

D0_PINS_THREADS := 4

# The top has no LEF view of its own, so one is written from its routed
# DEF, reading the partition view that the DEF was built with.
# $(call d0_pins_top_lef,LABEL,DEF,PORT_LEF,LEF)
d0_pins_top_lef = rm -f $(4) && mkdir -p $(dir $(4)) && start=$$(date +%s) && \
  for file in $(2) $(3); do \
    [ -f $$file ] || { echo "FAIL d0-pins $(1) top view: missing file $$file"; exit 1; }; \
  done && \
  if TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" EXTRA_LEFS="$(3)" \
      TOP_LEF_DEF=$(2) TOP_LEF_FILE=$(abspath $(4)) \
      openroad -no_init -no_splash -exit -threads $(D0_PINS_THREADS) flow/checks/pins/top_lef.tcl > $(4).log 2>&1 && \
      [ -s $(4) ]; then \
    echo "$(1) top view: $(4) from $(2) with $(3), $$(( $$(date +%s) - start )) s"; \
  else \
    tail -5 $(4).log; echo "FAIL d0-pins $(1) top view: no LEF written, see $(4).log"; exit 1; \
  fi

# $(call d0_pins_compare,LABEL,MACRO,REFERENCE,CANDIDATE,REPORT)
d0_pins_compare = python3 flow/checks/pins/lef_pins.py --label $(1) --macro $(2) \
  --reference $(3) --candidate $(4) --report $(5)

# =============================================================================
# D0 against C1
# =============================================================================

.PHONY: d0-pins d0-pins-rejects

d0-pins:
	@mkdir -p $(D0_PINS_DIR); start=$$(date +%s); status=0; \
	  { echo "D0 pins and outline against C1, partition $(D0_PINS_PORT) and top $(D0_PINS_STATION)"; echo; \
	    ( $(call d0_pins_top_lef,c1,$(D0_PINS_C1_TOP_DEF),$(D0_PINS_C1_PORT_LEF),$(D0_PINS_DIR)/c1/$(D0_PINS_STATION).lef) ) || status=1; \
	    ( $(call d0_pins_top_lef,d0,$(D0_PINS_D0_TOP_DEF),$(D0_PINS_D0_PORT_LEF),$(D0_PINS_DIR)/d0/$(D0_PINS_STATION).lef) ) || status=1; \
	    echo; \
	    $(call d0_pins_compare,$(D0_PINS_PORT),$(D0_PINS_PORT),$(D0_PINS_C1_PORT_LEF),$(D0_PINS_D0_PORT_LEF),$(D0_PINS_DIR)/$(D0_PINS_PORT).rpt) || status=1; \
	    echo; \
	    $(call d0_pins_compare,$(D0_PINS_STATION),$(D0_PINS_STATION),$(D0_PINS_DIR)/c1/$(D0_PINS_STATION).lef,$(D0_PINS_DIR)/d0/$(D0_PINS_STATION).lef,$(D0_PINS_DIR)/$(D0_PINS_STATION).rpt) || status=1; \
	    echo; \
	    if [ $$status -eq 0 ]; then \
	      echo "PASS d0-pins: $(D0_PINS_PORT) and $(D0_PINS_STATION) keep C1's outline and pins, $$(( $$(date +%s) - start )) s"; \
	    else \
	      echo "FAIL d0-pins: D0 differs from C1 or a view is missing, $$(( $$(date +%s) - start )) s"; \
	    fi; \
	  } 2>&1 | tee $(D0_PINS_DIR)/pins.rpt; \
	  grep -q '^PASS d0-pins: ' $(D0_PINS_DIR)/pins.rpt

# A copy of a three-pin block with data[1] one M4 track up must fail on
# that pin alone.
D0_PINS_REJECTS_DIR := $(D0_PINS_DIR)/rejects
D0_PINS_REJECTS_PIN := data[1]

d0-pins-rejects:
	@mkdir -p $(D0_PINS_REJECTS_DIR)
	@if $(call d0_pins_compare,moved,pins_case,tests/cases/pins/reference.lef,tests/cases/pins/moved.lef,$(D0_PINS_REJECTS_DIR)/pins.rpt) \
	    > /dev/null; then \
	  cat $(D0_PINS_REJECTS_DIR)/pins.rpt; echo "FAIL d0-pins-rejects: the moved pin passed"; exit 1; \
	fi
	@cat $(D0_PINS_REJECTS_DIR)/pins.rpt
	@if [ "$$(grep -c '^FAIL lef-pins moved: pin ' $(D0_PINS_REJECTS_DIR)/pins.rpt)" = 1 ] && \
	    grep -qF 'FAIL lef-pins moved: pin $(D0_PINS_REJECTS_PIN): ' $(D0_PINS_REJECTS_DIR)/pins.rpt && \
	    grep -q '^FAIL lef-pins moved: 0 outline and 1 pin differences ' $(D0_PINS_REJECTS_DIR)/pins.rpt; then \
	  echo "PASS d0-pins-rejects: the comparison fails on pin $(D0_PINS_REJECTS_PIN) alone"; \
	else \
	  echo "FAIL d0-pins-rejects: the comparison failed, but not on pin $(D0_PINS_REJECTS_PIN) alone"; exit 1; \
	fi
