# =============================================================================
# Makefile
# Synthesis, layout and checks of the station
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

include flow/common/platform.mk
include tools/tools.mk

# A speed grade (GRADE=g1125) is a layout of its own, built in a folder of
# its own below the build folder. It takes its design files from designs/,
# its figures from the constraints at the B0 revision, and its flow settings
# from flow/GRADE/. Without GRADE every stage builds A0 as released.
GRADE ?=
ifneq ($(GRADE),)
BUILD_ROOT ?= build
BUILD      ?= $(BUILD_ROOT)/$(GRADE)
override REVISION := B0
export GRADE REVISION
endif
BUILD ?= build

GRADE_SUFFIX   := $(if $(GRADE),_$(GRADE))
# A level's stages read the grade's shared scripts and its own folder.
grade_files     = $(if $(GRADE),$(sort $(wildcard flow/$(GRADE)/*.tcl flow/$(GRADE)/$(1)/*.tcl tools/$(GRADE).mk)))
GRADE_SETTINGS := $(if $(GRADE),grade=$(GRADE) revision=$(REVISION))
STATION_DESIGN := $(if $(GRADE),designs/acs_station$(GRADE_SUFFIX).json,design.json)
# The core clock period of the grade's design file, in ns
GRADE_PERIOD_NS := $(if $(GRADE),$(shell python3 -c 'import json; print(json.load(open("$(STATION_DESIGN)"))["clocks"][0]["period_ns"])'))

# The layouts that the own checks read: a revision's ECO stage, or the final
# stage of A0 and of a speed grade.
CHECK_REVISION = $(if $(GRADE),A0,$(REVISION))

# A stage runs again when the content of its inputs changes, not their
# dates, because a fresh checkout gets the build folder back from a cache.
# Each stage keeps a hash of its inputs, and that file is only rewritten
# when the hash differs.
# $(call update_stamp,STAMP,FILES,TEXT)
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Partition
# =============================================================================

PORT     := acs_port
PORT_DIR := $(BUILD)/$(PORT)
# The partition's sources are those that its design description lists.
ifndef PORT_RTL
PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(PORT)$(GRADE_SUFFIX).json"))["files"]))')
endif
PORT_SDC ?= constraints/acs_port.sdc

PORT_NETLIST := $(PORT_DIR)/synth/$(PORT).v
PORT_COMMON  := flow/common/settings.tcl flow/common/reports.tcl flow/common/checks.tcl \
                flow/common/platform.mk flow/acs_port/setup.tcl tools/tools.mk $(call grade_files,acs_port)
PORT_ENV     := DESIGN=$(PORT) BUILD_DIR=$(PORT_DIR) SDC_FILE=$(PORT_SDC) NETLIST=$(PORT_NETLIST) \
                $(if $(GRADE),GRADE=$(GRADE) REVISION=$(REVISION))
SYNTH_SETTINGS  = $(TOOL_VERSIONS) $(SYNTH_EFFORT) $(DONT_USE) $(SLOW_LIBS)$(if $(GRADE), $(GRADE_SETTINGS))
LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(LAYOUT_EFFORT) $(DONT_USE) $(SLOW_LIBS)$(if $(GRADE), $(GRADE_SETTINGS))
# The top's rules take the layout settings under this name.
PORT_SETTINGS   = $(LAYOUT_SETTINGS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(PORT_DIR)/synth/inputs.sha: FORCE
	@test -n "$(strip $(PORT_RTL))" || { echo "no RTL files for $(PORT) in designs/$(PORT)$(GRADE_SUFFIX).json"; exit 1; }
	$(call update_stamp,$@,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SYNTH_SETTINGS))

# Synthesis reads a copy of the RTL, and the equivalence reference is made
# from the same copy, so that an edit during a run cannot split the two.
PORT_RTL_COPY := $(addprefix $(PORT_DIR)/synth/rtl/,$(notdir $(PORT_RTL)))

$(PORT_NETLIST): $(PORT_DIR)/synth/inputs.sha
	@echo "synthesis $(PORT)"
	@rm -rf $(PORT_DIR)/synth/stages $(PORT_DIR)/synth/rtl
	@mkdir -p $(PORT_DIR)/synth/rtl && cp $(PORT_RTL) $(PORT_DIR)/synth/rtl/
	@$(call synthesize,$(PORT),$(PORT_RTL_COPY),$(PORT_SDC),$(PORT_DIR)/synth,)
	@cat $(PORT_DIR)/synth/counts.rpt

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------

$(PORT_DIR)/floorplan/inputs.sha: $(PORT_NETLIST) FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/acs_port/floorplan.tcl flow/acs_port/scan.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/floorplan/$(PORT).odb: $(PORT_DIR)/floorplan/inputs.sha
	@echo "floorplan $(PORT)"
	@$(call layout,flow/acs_port/floorplan.tcl,$(PORT_DIR)/floorplan/floorplan.log,$(PORT_ENV))

$(PORT_DIR)/pdn/inputs.sha: $(PORT_DIR)/floorplan/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/acs_port/pdn.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/pdn/$(PORT).odb: $(PORT_DIR)/pdn/inputs.sha
	@echo "power grid $(PORT)"
	@$(call layout,flow/acs_port/pdn.tcl,$(PORT_DIR)/pdn/pdn.log,$(PORT_ENV))

$(PORT_DIR)/place/inputs.sha: $(PORT_DIR)/pdn/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/acs_port/place.tcl flow/acs_port/scan.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/place/$(PORT).odb: $(PORT_DIR)/place/inputs.sha
	@echo "placement $(PORT)"
	@$(call layout,flow/acs_port/place.tcl,$(PORT_DIR)/place/place.log,$(PORT_ENV))
	@cat $(PORT_DIR)/place/reports/summary.rpt $(PORT_DIR)/place/reports/misses.rpt

$(PORT_DIR)/cts/inputs.sha: $(PORT_DIR)/place/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/acs_port/cts.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/cts/$(PORT).odb: $(PORT_DIR)/cts/inputs.sha
	@echo "clock tree $(PORT)"
	@$(call layout,flow/acs_port/cts.tcl,$(PORT_DIR)/cts/cts.log,$(PORT_ENV))
	@cat $(PORT_DIR)/cts/reports/summary.rpt $(PORT_DIR)/cts/reports/misses.rpt $(PORT_DIR)/cts/reports/clock_skew.rpt

# The top reads the partition as an abstract, its GDS and a timing view for
# each corner, each written in a session of its own. They come from the
# hand-off database, or in CI from the placed one, with ideal clocks and
# estimated wires.
PORT_VIEW_STAGE ?= final
PORT_VIEW_INPUT := $(if $(filter final,$(PORT_VIEW_STAGE)),$(PORT_DIR)/final/$(PORT).gds,$(PORT_DIR)/$(PORT_VIEW_STAGE)/$(PORT).odb)

$(PORT_DIR)/views/inputs.sha: $(PORT_VIEW_INPUT) FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/acs_port/views.tcl,$(LAYOUT_SETTINGS))

PORT_VIEWS := $(PORT_DIR)/views/$(PORT).lef \
              $(foreach corner,slow typical fast,$(PORT_DIR)/views/$(PORT)_$(corner).lib) \
              $(foreach corner,slow typical fast,$(PORT_DIR)/views/$(PORT)_$(corner).latency)

$(PORT_VIEWS) &: $(PORT_DIR)/views/inputs.sha
	@echo "views $(PORT)"
	@$(foreach corner,slow typical fast,$(call layout,flow/acs_port/views.tcl,$(PORT_DIR)/views/views_$(corner).log,$(PORT_ENV) VIEW_STAGE=$(PORT_VIEW_STAGE) VIEW_CORNER=$(corner)) && ) true
	@rm -f $(PORT_DIR)/views/$(PORT).gds
	@$(if $(filter final,$(PORT_VIEW_STAGE)),cp $(PORT_DIR)/final/$(PORT).gds $(PORT_DIR)/views/$(PORT).gds,true)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

$(PORT_DIR)/check/inputs.sha: $(PORT_DIR)/place/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/acs_port/check.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/check/check.rpt: $(PORT_DIR)/check/inputs.sha
	@echo "checks $(PORT)"
	@$(call layout,flow/acs_port/check.tcl,$(PORT_DIR)/check/check.log,$(PORT_ENV))
	@cat $@

# The placed netlist is proved against the RTL with scan_enable held low
# and the scan outputs taken off both sides.
PORT_EQ_DIR := $(PORT_DIR)/equivalence

$(PORT_EQ_DIR)/inputs.sha: $(PORT_DIR)/check/check.rpt FORCE
	$(call update_stamp,$@,$(PORT_DIR)/check/$(PORT).v $(PORT_RTL_COPY) tools/tools.mk,$(LAYOUT_SETTINGS))

$(PORT_EQ_DIR)/result.txt: $(PORT_EQ_DIR)/inputs.sha
	@echo "equivalence $(PORT)"
	@rm -rf $(PORT_EQ_DIR)/in && mkdir -p $(PORT_EQ_DIR)/in
	@cp $(PORT_DIR)/check/$(PORT).v $(PORT_EQ_DIR)/in/net.v
	@cp -r $(PORT_DIR)/synth/stages $(PORT_EQ_DIR)/in/stages
	@$(call reference,$(PORT),$(PORT_RTL_COPY),$(PORT_EQ_DIR)/in/ref.v,scan_out)
	@$(call equivalence_job,$(PORT),clk,scan_enable: 0,in/stages,$(PORT_EQ_DIR)/job.yaml)
	@$(call equivalence,$(PORT_EQ_DIR))
	@tail -1 $(PORT_EQ_DIR)/run.log | tee $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts views check equivalence ci-flow

synth:       $(PORT_NETLIST)
floorplan:   $(PORT_DIR)/floorplan/$(PORT).odb
pdn:         $(PORT_DIR)/pdn/$(PORT).odb
place:       $(PORT_DIR)/place/$(PORT).odb
cts:         $(PORT_DIR)/cts/$(PORT).odb
views:       $(PORT_VIEWS)
check:       $(PORT_DIR)/check/check.rpt
equivalence: $(PORT_EQ_DIR)/result.txt

ci-flow: check equivalence

# =============================================================================
# Top
# =============================================================================

STATION     := acs_station
STATION_DIR := $(BUILD)/$(STATION)
# A revision laid out anew (GRADE=d0) takes the top's sources from its own
# design file.
ifeq ($(GRADE),d0)
STATION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATION_DESIGN)"))["files"]))')
endif
STATION_RTL ?= $(sort $(wildcard rtl/*.sv))
STATION_SDC ?= constraints/acs_station.sdc

STATION_NETLIST := $(STATION_DIR)/synth/$(STATION).v

# The partitions are black boxes here, so the count is the top's own.
$(STATION_DIR)/synth/inputs.sha: FORCE
	$(call update_stamp,$@,$(STATION_RTL) $(STATION_SDC) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SYNTH_SETTINGS))

$(STATION_NETLIST): $(STATION_DIR)/synth/inputs.sha
	@echo "synthesis $(STATION)"
	@rm -rf $(STATION_DIR)/synth/stages
	@$(call synthesize,$(STATION),$(STATION_RTL),$(STATION_SDC),$(STATION_DIR)/synth,$(PORT))
	@cat $(STATION_DIR)/synth/counts.rpt

.PHONY: synth-station
synth-station: $(STATION_NETLIST)

-include flow/acs_station/rules.mk

# =============================================================================
# Own checks
# =============================================================================

include flow/checks/simulation.mk
include flow/checks/metrics.mk
include flow/checks/idle_power.mk
include flow/handoff.mk
include flow/checks/throttle_case.mk
include flow/checks/write_bound/write_bound.mk flow/checks/stepping/stepping.mk
include flow/b0/b0.mk
include flow/grade.mk
include flow/c0/c0.mk
include flow/c1/c1.mk
include flow/d0/d0.mk flow/d0/activity.mk flow/checks/pins/pins.mk
include flow/checks/reset_edge/reset_edge.mk flow/checks/apb_reset_edge/apb_reset_edge.mk

# =============================================================================
# Continuous integration
# =============================================================================

# Sign-off's lock, design, bench, mutant and coverage checks at every level, the partition
# flow through placement with its checks and the equivalence proof, and the
# early sign-off run on the placed partition and the synthesized top.
.PHONY: ci ci-checks ci-signoff ci-signoff-port ci-signoff-station ci-early

# The mutant draws repeat every testbench run many times, so each level's
# sign-off run gets six cores and the two run beside the layout flow.
ci-signoff: ci-signoff-port ci-signoff-station ci-signoff-c0 ci-signoff-c1 ci-signoff-d0

ci-signoff-port:
	signoff run signoff/$(PORT).toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci-$(PORT)-bench

ci-signoff-station:
	signoff run signoff/$(STATION).toml --only lock,design,bench,mutants,coverage,faults -j 6 \
	  --out $(BUILD)/signoff/ci-$(STATION)-bench

ci-early: $(PORT_DIR)/place/$(PORT).odb $(STATION_NETLIST) $(PORT_VIEWS)
	signoff run signoff/$(PORT).toml --early $(PORT_DIR)/place/$(PORT).def --out $(BUILD)/signoff/ci-$(PORT)-early
	signoff run signoff/$(STATION).toml --early $(STATION_NETLIST) --out $(BUILD)/signoff/ci-$(STATION)-early

# CI stops at placement, so the top reads the partition's placed views.
ci:
	$(MAKE) ci-checks PORT_VIEW_STAGE=place

ci-checks: ci-signoff ci-flow ci-early floorplan-check floorplan-check-station floorplan-check-rejects \
           floorplan-check-gate-rejects

# =============================================================================
# GDS
# =============================================================================

# KLayout streams the routed DEF with the kit's cell layouts and those of
# any hardened partition. The SRAM macros have no layout in the kit and
# stay as empty cells.
PYTHON_EXE ?= /opt/eda/bin/python
CELL_GDS   := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_gds,DESIGN,DEF,GDS,EXTRA_LEFS EXTRA_GDS)
stream_gds = GDS_DESIGN=$(1) GDS_DEF=$(2) GDS_OUT=$(3) GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(4))" \
  GDS_LAYOUTS="$(CELL_GDS) $(filter %.gds,$(4))" GDS_EMPTY_ALLOWED=fakeram \
  $(PYTHON_EXE) flow/common/gds_merge.py > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# =============================================================================
# Pictures
# =============================================================================

# Layout pictures are drawn by OpenROAD from the DEF of each level.
# $(call picture,DEF,PNG,EXTRA_LEFS)
picture = mkdir -p $(dir $(2)) && \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" EXTRA_LEFS="$(3)" \
  PICTURE_DEF=$(1) PICTURE_FILE=$(abspath $(2)) PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

.PHONY: pictures
pictures: $(PORT_DIR)/final/$(PORT).gds $(STATION_DIR)/final/$(STATION).gds
	$(call picture,$(PORT_DIR)/final/$(PORT).def,$(BUILD)/pictures/$(PORT)_final.png,)
	$(call picture,$(STATION_DIR)/final/$(STATION).def,$(BUILD)/pictures/$(STATION)_final.png,$(STATION_PORT_LEF))

# =============================================================================
# Routing, repair on extracted wires and hand-off (outside CI)
# =============================================================================

$(PORT_DIR)/route/inputs.sha: $(PORT_DIR)/cts/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/common/route.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/route/$(PORT).odb: $(PORT_DIR)/route/inputs.sha
	@echo "routing $(PORT)"
	@$(call layout,flow/common/route.tcl,$(PORT_DIR)/route/route.log,$(PORT_ENV))
	@cat $(PORT_DIR)/route/reports/summary.rpt $(PORT_DIR)/route/reports/setup_modes.rpt $(PORT_DIR)/route/reports/hold.rpt

$(PORT_DIR)/eco/inputs.sha: $(PORT_DIR)/route/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/common/eco.tcl,$(LAYOUT_SETTINGS))

$(PORT_DIR)/eco/$(PORT).odb: $(PORT_DIR)/eco/inputs.sha
	@echo "repair on extracted wires $(PORT)"
	@$(call layout,flow/common/eco.tcl,$(PORT_DIR)/eco/eco.log,$(PORT_ENV))
	@cat $(PORT_DIR)/eco/reports/summary.rpt $(PORT_DIR)/eco/reports/setup_modes.rpt $(PORT_DIR)/eco/reports/hold.rpt

$(PORT_DIR)/final/inputs.sha: $(PORT_DIR)/eco/$(PORT).odb FORCE
	$(call update_stamp,$@,$< $(PORT_SDC) $(PORT_COMMON) flow/common/final.tcl flow/common/gds_merge.py,$(LAYOUT_SETTINGS))

$(PORT_DIR)/final/$(PORT).gds: $(PORT_DIR)/final/inputs.sha
	@echo "hand-off $(PORT)"
	@$(call layout,flow/common/final.tcl,$(PORT_DIR)/final/final.log,$(PORT_ENV))
	@$(call stream_gds,$(PORT),$(PORT_DIR)/final/$(PORT).def,$@,)

.PHONY: route eco final
route: $(PORT_DIR)/route/$(PORT).odb
eco:   $(PORT_DIR)/eco/$(PORT).odb
final: $(PORT_DIR)/final/$(PORT).gds $(PORT_VIEWS)

# =============================================================================
# Throttle search (outside CI)
# =============================================================================

# The four-slot search visits 87 million states in about 12 minutes and 9 GB.
# The three-slot search must find a stream that breaks the latency bound,
# which it does at depth 10 after 11 million states in under a minute.
THROTTLE_SEARCH := $(BUILD)/throttle/throttle_search

$(THROTTLE_SEARCH): tests/throttle/throttle_search.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -o $@ $<

.PHONY: throttle-search throttle-search-rejects
throttle-search: $(THROTTLE_SEARCH)
	$(THROTTLE_SEARCH) 4 24 1 4 5 6 30 5 4

throttle-search-rejects: $(THROTTLE_SEARCH)
	if $(THROTTLE_SEARCH) 3 18 1 3 4 6 28 5 3 > $(BUILD)/throttle/rejects.txt; then \
	  echo "the search passed three slots"; exit 1; \
	fi
	grep -q 'VIOLATION' $(BUILD)/throttle/rejects.txt
	@echo "the search rejects three slots as expected"

# With egress stalls the search models TA to ER and the egress buffer, and
# starts from twelve cycles of one-group qfs that fill them. Only link-layer
# qfs of one, five and six groups follow, which keeps the search to a size
# that finishes. Ready low in every cycle in which the stages stop visits
# 285 million states without a violation in about 20 minutes and 5 GB. The
# previous rule, a 5S budget for a qf taken in such a cycle, must fail, and
# does so at depth 22 after 88 million states in about 3 minutes. C0's side
# write, which holds the stages for two more cycles after a stalled cycle
# with a write pending, visits 308 million states in about 13 minutes.
THROTTLE_STALLS := --fill=12 --early --groups=156 4 24 2 4 5 6 29 5 4

.PHONY: throttle-search-stalls throttle-search-stall-rejects
throttle-search-stalls: $(THROTTLE_SEARCH)
	$(THROTTLE_SEARCH) --stall=ready $(THROTTLE_STALLS)
	$(THROTTLE_SEARCH) --stall=c0 $(THROTTLE_STALLS)

throttle-search-stall-rejects: $(THROTTLE_SEARCH)
	if $(THROTTLE_SEARCH) --stall=charge $(THROTTLE_STALLS) > $(BUILD)/throttle/stall_rejects.txt; then \
	  echo "the search passed the 5S stall charge"; exit 1; \
	fi
	grep -q 'VIOLATION' $(BUILD)/throttle/stall_rejects.txt
	@echo "the search rejects the 5S stall charge as expected"

# =============================================================================
# Sign-off (outside CI)
# =============================================================================

# Every level is rebuilt to GDS and judged by the sign-off command, one level
# at a time, and then by the project's own checks. Every step runs even when
# one before it fails, and the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS  := scan-shift reset-x $(if $(wildcard flow/checks/metrics.mk),metrics flat-timing) \
               $(if $(wildcard flow/checks/idle_power.mk),idle-power) reset-edge

# A release run adds SIGNOFF_FLAGS=--release, and a run that moves the
# figures adds --record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-port signoff-station own-checks
signoff-port: final
	signoff run signoff/$(PORT).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(PORT)

signoff-station: final-station
	signoff run signoff/$(STATION).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(STATION)

own-checks:
	@failed=""; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	  echo "own checks passed: $(OWN_CHECKS)"

signoff:
	@failed=""; \
	  for step in signoff-port signoff-station own-checks signoff-b0-port signoff-b0-station own-checks-b0; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi; \
	  echo "sign-off steps passed"

# Every delivered stepping in turn, one sign-off run at a time: A0 and B0
# with their hand-off, the speed grade, C0, C1 (whose partition is C0's,
# signed off once) and D0. Every step runs even when one before it fails,
# and the target fails if any did.
STEPPING_STEPS := signoff handoff handoff-check g1125 revision-c0 c1-sources c1-station \
                  $(C1_LAYOUT_STEPS) revision-d0

.PHONY: signoff-all
signoff-all:
	@failed=""; start=$$(date +%s); \
	  for step in $(STEPPING_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  echo "every stepping: $$(( ($$(date +%s) - start) / 60 )) min"; \
	  if [ -n "$$failed" ]; then echo "stepping steps failed:$$failed"; exit 1; fi; \
	  echo "stepping steps passed"
