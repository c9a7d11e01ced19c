# =============================================================================
# rules.mk
# Station layout stages and the floorplan checks
# =============================================================================

# The partition enters the top as its abstract, its GDS and a timing view
# for each corner.
STATION_PORT_LEF ?= $(PORT_DIR)/views/$(PORT).lef
STATION_PORT_LIB ?= $(PORT_DIR)/views/$(PORT)_slow.lib
STATION_PORT_FAST_LIB    ?= $(PORT_DIR)/views/$(PORT)_fast.lib
STATION_PORT_TYPICAL_LIB ?= $(PORT_DIR)/views/$(PORT)_typical.lib
STATION_PORT_GDS ?= $(PORT_DIR)/views/$(PORT).gds
STATION_PORT_LATENCY := $(PORT_DIR)/views/$(PORT)_slow.latency $(PORT_DIR)/views/$(PORT)_fast.latency

STATION_COMMON := flow/common/settings.tcl flow/common/reports.tcl flow/common/platform.mk \
                  flow/acs_station/setup.tcl flow/acs_port/scan.tcl $(call grade_files,acs_station)
STATION_VIEWS  := $(STATION_PORT_LEF) $(STATION_PORT_LIB)
STATION_ENV    := DESIGN=$(STATION) BUILD_DIR=$(STATION_DIR) SDC_FILE=$(STATION_SDC) \
                  NETLIST=$(STATION_NETLIST) $(if $(GRADE),GRADE=$(GRADE) REVISION=$(REVISION)) \
                  MACRO_LEFS="$(MACRO_LEFS) $(STATION_PORT_LEF)" \
                  SLOW_LIBS="$(SLOW_LIBS) $(STATION_PORT_LIB)" \
                  FAST_LIBS="$(FAST_LIBS) $(STATION_PORT_FAST_LIB)" \
                  TYPICAL_LIBS="$(TYPICAL_LIBS) $(STATION_PORT_TYPICAL_LIB)" \
                  PORT_LATENCY_SLOW=$(word 1,$(STATION_PORT_LATENCY)) PORT_LATENCY_FAST=$(word 2,$(STATION_PORT_LATENCY))

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------

$(STATION_DIR)/floorplan/inputs.sha: $(STATION_NETLIST) $(STATION_VIEWS) FORCE
	$(call update_stamp,$@,$< $(STATION_VIEWS) $(STATION_SDC) $(STATION_COMMON) flow/acs_station/floorplan.tcl flow/acs_station/north_pins.tcl,$(PORT_SETTINGS))

$(STATION_DIR)/floorplan/$(STATION).odb: $(STATION_DIR)/floorplan/inputs.sha
	$(call layout,flow/acs_station/floorplan.tcl,$(STATION_DIR)/floorplan/floorplan.log,$(STATION_ENV))

$(STATION_DIR)/pdn/inputs.sha: $(STATION_DIR)/floorplan/$(STATION).odb FORCE
	$(call update_stamp,$@,$< $(STATION_COMMON) flow/acs_station/pdn.tcl,$(PORT_SETTINGS))

$(STATION_DIR)/pdn/$(STATION).odb: $(STATION_DIR)/pdn/inputs.sha
	$(call layout,flow/acs_station/pdn.tcl,$(STATION_DIR)/pdn/pdn.log,$(STATION_ENV))

# The floorplan and power grid do not change with the partitions' timing,
# but the timed placement reads it.
$(STATION_DIR)/place/inputs.sha: $(STATION_DIR)/pdn/$(STATION).odb $(STATION_VIEWS) FORCE
	$(call update_stamp,$@,$< $(STATION_VIEWS) $(STATION_SDC) $(STATION_COMMON) flow/acs_station/place.tcl,$(PORT_SETTINGS))

$(STATION_DIR)/place/$(STATION).odb: $(STATION_DIR)/place/inputs.sha
	$(call layout,flow/acs_station/place.tcl,$(STATION_DIR)/place/place.log,$(STATION_ENV))
	cat $(STATION_DIR)/place/reports/summary.rpt $(STATION_DIR)/place/reports/setup_groups.rpt \
	  $(STATION_DIR)/place/reports/channels.rpt

# -----------------------------------------------------------------------------
# Floorplan and scan checks
# -----------------------------------------------------------------------------

# $(call floorplan_check,DIR,ENV)
floorplan_check = $(call layout,flow/checks/floorplan_check.tcl,$(1)/floorplan_check.log,$(2)) && \
  grep -E '^(PASS|FAIL|floorplan check)' $(1)/floorplan_check.log > $(1)/floorplan_check.rpt && \
  cat $(1)/floorplan_check.rpt

$(PORT_DIR)/check/floorplan_check.rpt: $(PORT_DIR)/place/$(PORT).odb flow/checks/floorplan_check.tcl \
    flow/acs_port/setup.tcl signoff/$(PORT).limits.toml
	$(call floorplan_check,$(PORT_DIR)/check,$(PORT_ENV) CHECK_DEF=$(PORT_DIR)/place/$(PORT).def)

$(STATION_DIR)/check/floorplan_check.rpt: $(STATION_DIR)/place/$(STATION).odb flow/checks/floorplan_check.tcl \
    flow/acs_station/setup.tcl signoff/$(STATION).limits.toml
	$(call floorplan_check,$(STATION_DIR)/check,$(STATION_ENV) CHECK_DEF=$(STATION_DIR)/place/$(STATION).def)

# The check must reject a partition with a turned replica and an ingress pin
# on the east edge, and name both faults. This target passes only then.
FLOORPLAN_BAD := tests/cases/floorplan/turned_replica.def
FLOORPLAN_BAD_DIR := $(BUILD)/checks/turned_replica

.PHONY: floorplan-check floorplan-check-station floorplan-check-rejects
floorplan-check: $(PORT_DIR)/check/floorplan_check.rpt
floorplan-check-station: $(STATION_DIR)/check/floorplan_check.rpt

floorplan-check-rejects:
	rm -rf $(FLOORPLAN_BAD_DIR)
	if ( $(call layout,flow/checks/floorplan_check.tcl,$(FLOORPLAN_BAD_DIR)/floorplan_check.log,$(PORT_ENV) CHECK_DEF=$(FLOORPLAN_BAD)) ) > /dev/null; then \
	  echo "floorplan check passed $(FLOORPLAN_BAD)"; exit 1; \
	fi
	grep -q 'u_replica3 (fakeram7_128x64) is R90' $(FLOORPLAN_BAD_DIR)/floorplan_check.log
	grep -q 'ingress_data\[0\] is on the east edge, not west' $(FLOORPLAN_BAD_DIR)/floorplan_check.log
	grep -q '^floorplan check acs_port: FAIL' $(FLOORPLAN_BAD_DIR)/floorplan_check.log
	@echo "floorplan check rejects $(FLOORPLAN_BAD) as expected"

# The check must also reject the placed partition with the test enable of
# one stage gate taken off the scan enable tree, and name that gate.
FLOORPLAN_GATE_DIR := $(BUILD)/checks/loose_test_enable
FLOORPLAN_GATE     := u_clocking.u_gate_ta.u_icg

.PHONY: floorplan-check-gate-rejects
floorplan-check-gate-rejects: $(PORT_DIR)/place/$(PORT).odb
	rm -rf $(FLOORPLAN_GATE_DIR) && mkdir -p $(FLOORPLAN_GATE_DIR)
	sed 's/ ( $(FLOORPLAN_GATE) SE )//' $(PORT_DIR)/place/$(PORT).def > $(FLOORPLAN_GATE_DIR)/$(PORT).def
	! cmp -s $(PORT_DIR)/place/$(PORT).def $(FLOORPLAN_GATE_DIR)/$(PORT).def
	if ( $(call layout,flow/checks/floorplan_check.tcl,$(FLOORPLAN_GATE_DIR)/floorplan_check.log,$(PORT_ENV) CHECK_DEF=$(FLOORPLAN_GATE_DIR)/$(PORT).def) ) > /dev/null; then \
	  echo "floorplan check passed a loose test enable"; exit 1; \
	fi
	grep -q '$(FLOORPLAN_GATE): test enable is not on scan_enable' $(FLOORPLAN_GATE_DIR)/floorplan_check.log
	grep -q '^FAIL clock_gates: 1 faults' $(FLOORPLAN_GATE_DIR)/floorplan_check.log
	@echo "floorplan check rejects the loose test enable of $(FLOORPLAN_GATE) as expected"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: floorplan-station pdn-station place-station
floorplan-station: $(STATION_DIR)/floorplan/$(STATION).odb
pdn-station:       $(STATION_DIR)/pdn/$(STATION).odb
place-station:     $(STATION_DIR)/place/$(STATION).odb

# -----------------------------------------------------------------------------
# Clock tree, routing, repair on extracted wires and hand-off
# -----------------------------------------------------------------------------

$(STATION_DIR)/cts/inputs.sha: $(STATION_DIR)/place/$(STATION).odb FORCE
	$(call update_stamp,$@,$< $(STATION_VIEWS) $(STATION_PORT_LATENCY) $(STATION_SDC) $(STATION_COMMON) flow/acs_station/cts.tcl,$(PORT_SETTINGS))

$(STATION_DIR)/cts/$(STATION).odb: $(STATION_DIR)/cts/inputs.sha
	@echo "clock tree $(STATION)"
	@$(call layout,flow/acs_station/cts.tcl,$(STATION_DIR)/cts/cts.log,$(STATION_ENV))
	@cat $(STATION_DIR)/cts/reports/summary.rpt $(STATION_DIR)/cts/reports/setup_modes.rpt $(STATION_DIR)/cts/reports/hold.rpt

$(STATION_DIR)/route/inputs.sha: $(STATION_DIR)/cts/$(STATION).odb FORCE
	$(call update_stamp,$@,$< $(STATION_SDC) $(STATION_COMMON) flow/common/route.tcl,$(PORT_SETTINGS))

$(STATION_DIR)/route/$(STATION).odb: $(STATION_DIR)/route/inputs.sha
	@echo "routing $(STATION)"
	@$(call layout,flow/common/route.tcl,$(STATION_DIR)/route/route.log,$(STATION_ENV))
	@cat $(STATION_DIR)/route/reports/summary.rpt $(STATION_DIR)/route/reports/setup_modes.rpt $(STATION_DIR)/route/reports/hold.rpt

$(STATION_DIR)/eco/inputs.sha: $(STATION_DIR)/route/$(STATION).odb FORCE
	$(call update_stamp,$@,$< $(STATION_SDC) $(STATION_COMMON) flow/common/eco.tcl,$(PORT_SETTINGS))

$(STATION_DIR)/eco/$(STATION).odb: $(STATION_DIR)/eco/inputs.sha
	@echo "repair on extracted wires $(STATION)"
	@$(call layout,flow/common/eco.tcl,$(STATION_DIR)/eco/eco.log,$(STATION_ENV))
	@cat $(STATION_DIR)/eco/reports/summary.rpt $(STATION_DIR)/eco/reports/setup_modes.rpt $(STATION_DIR)/eco/reports/hold.rpt

$(STATION_DIR)/final/inputs.sha: $(STATION_DIR)/eco/$(STATION).odb $(STATION_PORT_GDS) FORCE
	$(call update_stamp,$@,$< $(STATION_PORT_GDS) $(STATION_SDC) $(STATION_COMMON) flow/common/final.tcl flow/common/gds_merge.py,$(PORT_SETTINGS))

$(STATION_DIR)/final/$(STATION).gds: $(STATION_DIR)/final/inputs.sha
	@echo "hand-off $(STATION)"
	@$(call layout,flow/common/final.tcl,$(STATION_DIR)/final/final.log,$(STATION_ENV))
	@$(call stream_gds,$(STATION),$(STATION_DIR)/final/$(STATION).def,$@,$(STATION_PORT_LEF) $(STATION_PORT_GDS))

.PHONY: cts-station route-station eco-station final-station
cts-station:   $(STATION_DIR)/cts/$(STATION).odb
route-station: $(STATION_DIR)/route/$(STATION).odb
eco-station:   $(STATION_DIR)/eco/$(STATION).odb
final-station: $(STATION_DIR)/final/$(STATION).gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The chip reads the station as an abstract and a timing view for each
# corner, from the routed top of each stepping. Each corner is written in a
# session of its own, because with several loaded the fast view takes the
# slow delays.
# $(call station_views,STAGE,FOLDER,ENVIRONMENT)
station_views = rm -f $(STATION_DIR)/$(2)/$(STATION).lef $(STATION_DIR)/$(2)/$(STATION)_*.lib && \
  $(foreach corner,slow typical fast,$(call layout,flow/acs_station/views.tcl,$(STATION_DIR)/$(2)/views_$(corner).log,$(3) VIEW_STAGE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$(corner)) && ) true

# $(call station_view_files,FOLDER)
station_view_files = $(STATION_DIR)/$(1)/$(STATION).lef \
  $(foreach corner,slow typical fast,$(STATION_DIR)/$(1)/$(STATION)_$(corner).lib)

STATION_HANDOFF_VIEWS := $(call station_view_files,views)
STATION_VIEW_INPUTS   := $(STATION_PORT_LEF) $(STATION_PORT_LIB) $(STATION_PORT_TYPICAL_LIB) $(STATION_PORT_FAST_LIB) \
                         $(STATION_SDC) $(STATION_COMMON) flow/acs_station/views.tcl

$(STATION_DIR)/views/inputs.sha: $(STATION_DIR)/final/$(STATION).gds FORCE
	$(call update_stamp,$@,$(STATION_DIR)/final/$(STATION).odb $(STATION_DIR)/final/$(STATION).spef $(STATION_VIEW_INPUTS),$(PORT_SETTINGS))

$(STATION_HANDOFF_VIEWS) &: $(STATION_DIR)/views/inputs.sha
	@echo "views $(STATION)"
	@$(call station_views,final,views,$(STATION_ENV))

.PHONY: views-station
views-station: $(STATION_HANDOFF_VIEWS)

# The top's north pins of release 1.3, as place_pin commands that every
# top floorplan runs (generated, committed)
.PHONY: north-pins
north-pins: $(STATION_DIR)/c1/$(STATION).def
	python3 flow/acs_station/north_pins.py --def $< --out flow/acs_station/north_pins.tcl
