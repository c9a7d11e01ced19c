# =============================================================================
# idle_power.mk
# Idle against full-load standard-cell power
# =============================================================================

include tools/idlepower.mk

# A0 is checked on its final stage, a later revision (REVISION=B0) on the
# outputs of its ECO stage, with reports in folders of its own. A speed
# grade is checked on its own final stage, with the bench at its period.
# The constraints read the revision and the grade from the environment of
# every session.
REVISION ?= A0
ifndef REVISION_NAME
REVISION_NAME := $(shell echo '$(REVISION)' | tr A-Z a-z)
endif
REVISION_SUFFIX ?= $(if $(filter A0,$(CHECK_REVISION)),,_$(REVISION_NAME))

IDLE_POWER_DIR   ?= $(BUILD)/checks/idle_power$(REVISION_SUFFIX)
IDLE_POWER_LIMIT ?= 15
IDLE_POWER_SEED  ?= 1
# The bench runs at A0's period unless a grade names its own.
IDLE_POWER_PERIOD := $(if $(GRADE_PERIOD_NS),+period_ns=$(GRADE_PERIOD_NS))

IDLE_POWER_FLOW   := flow/checks/idle_power
IDLE_POWER_SCRIPT := python3 $(IDLE_POWER_FLOW)/idle_power.py
IDLE_POWER_LEVELS := $(PORT) $(STATION)

# A failed step names itself, so that every miss ends in one FAIL line. The
# step runs in a subshell because the layout macro exits on its own errors.
# $(call idle_power_step,LEVEL,COMMAND,WHAT)
idle_power_step = ( $(2) ) || { echo "FAIL idle-power $(1): $(3)"; exit 1; }

# =============================================================================
# Levels
# =============================================================================

# Each level is measured on its final database where one exists, else on its
# routed one, and the top before routing on its clock tree stage. Wires are
# then placement estimates, and before a clock tree the clocks stay ideal,
# so that such figures are estimates. A later revision is measured on the
# routed databases of its ECO stage and the partition views of that stage.
idle_power_stage = $(firstword $(foreach stage,final route,$(if $(wildcard $(1)/$(stage)/$(2).odb),$(stage))) $(3))

ifeq ($(CHECK_REVISION),A0)
IDLE_POWER_STAGE         ?= $(call idle_power_stage,$(PORT_DIR),$(PORT),route)
IDLE_POWER_STATION_STAGE ?= $(call idle_power_stage,$(STATION_DIR),$(STATION),cts)
IDLE_POWER_PORT_VIEWS    ?= $(PORT_DIR)/views
IDLE_POWER_ROUTED        := final route
else
IDLE_POWER_STAGE         ?= $(REVISION_NAME)
IDLE_POWER_STATION_STAGE ?= $(REVISION_NAME)
IDLE_POWER_PORT_VIEWS    ?= $(PORT_DIR)/$(REVISION_NAME)_views
IDLE_POWER_ROUTED        := final route $(REVISION_NAME)
endif

IDLE_POWER_DB_$(PORT)        ?= $(PORT_DIR)/$(IDLE_POWER_STAGE)/$(PORT).odb
IDLE_POWER_EXTRACT_$(PORT)   ?= 1
IDLE_POWER_TREE_$(PORT)      ?= 1
IDLE_POWER_SCOPE_$(PORT)     := acs_station_tb.dut.u_port0
IDLE_POWER_DEFINES_$(PORT)   :=
IDLE_POWER_CASES_$(PORT)     := idle workload open_gate
IDLE_POWER_ENV_$(PORT)        = $(PORT_ENV) REVISION=$(REVISION)
IDLE_POWER_VIEWS_$(PORT)     :=

IDLE_POWER_DB_$(STATION)      ?= $(STATION_DIR)/$(IDLE_POWER_STATION_STAGE)/$(STATION).odb
IDLE_POWER_EXTRACT_$(STATION) ?= $(if $(filter $(IDLE_POWER_ROUTED),$(IDLE_POWER_STATION_STAGE)),1,0)
IDLE_POWER_TREE_$(STATION)    ?= $(if $(filter floorplan pdn place groute,$(IDLE_POWER_STATION_STAGE)),0,1)
IDLE_POWER_SCOPE_$(STATION)   := acs_station_tb.dut
IDLE_POWER_DEFINES_$(STATION) := IDLE_POWER_STATION
IDLE_POWER_CASES_$(STATION)   := idle workload
IDLE_POWER_VIEWS_$(STATION)   ?= $(IDLE_POWER_PORT_VIEWS)/$(PORT).lef $(IDLE_POWER_PORT_VIEWS)/$(PORT)_typical.lib
IDLE_POWER_ENV_$(STATION)      = $(STATION_ENV) REVISION=$(REVISION) MACRO_LEFS="$(MACRO_LEFS) $(IDLE_POWER_PORT_VIEWS)/$(PORT).lef" \
                                 TYPICAL_LIBS="$(TYPICAL_LIBS) $(IDLE_POWER_PORT_VIEWS)/$(PORT)_typical.lib"

# $(call idle_power_note,LEVEL)
idle_power_note = Database $(IDLE_POWER_DB_$(1)) with \
  $(if $(filter 1,$(IDLE_POWER_EXTRACT_$(1))),extracted,estimated) parasitics and \
  $(if $(filter 1,$(IDLE_POWER_TREE_$(1))),propagated,ideal) clocks$(if $(filter 1,$(IDLE_POWER_EXTRACT_$(1))),$(if $(filter 1,$(IDLE_POWER_TREE_$(1))),, (estimate)), (estimate)).

# =============================================================================
# Sources
# =============================================================================

IDLE_POWER_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATION_DESIGN)"))["files"]))')
PORT_DESIGN          ?= designs/$(PORT)$(GRADE_SUFFIX).json
IDLE_POWER_PORT_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PORT_DESIGN)"))["files"]))')
IDLE_POWER_BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATION_DESIGN)"))["bench"]["files"]))')
IDLE_POWER_SRAMS     := model/fakeram7_128x64.sv model/fakeram_256x128.sv
IDLE_POWER_KIT       := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
IDLE_POWER_CELLS     := $(IDLE_POWER_DIR)/cells/asap7_cells.v
IDLE_POWER_ALL_FILES := $(IDLE_POWER_SRAMS) $(IDLE_POWER_RTL) $(IDLE_POWER_BENCH)

$(IDLE_POWER_CELLS): $(IDLE_POWER_FLOW)/cell_models.py $(IDLE_POWER_KIT)
	@$(call idle_power_step,cells,python3 $< --out $@ $(IDLE_POWER_KIT),no cell models)

# -----------------------------------------------------------------------------
# RTL runs
# -----------------------------------------------------------------------------

# Each window is taken from an RTL run of the same bench and seed, and the
# netlist runs must report the same window.
IDLE_POWER_RTL_DIR := $(IDLE_POWER_DIR)/rtl

$(IDLE_POWER_RTL_DIR)/files.f: $(STATION_DESIGN)
	@mkdir -p $(dir $@)
	@printf '%s\n' model/icg_cell.sv $(IDLE_POWER_ALL_FILES) > $@

$(IDLE_POWER_RTL_DIR)/%.log: $(IDLE_POWER_RTL_DIR)/files.f model/icg_cell.sv $(IDLE_POWER_ALL_FILES)
	@echo "idle power: RTL run $*"
	@$(call idle_power_step,RTL,$(call idle_power_rtl,$<,acs_station_tb,$@.run,+test=$* +seed=$(IDLE_POWER_SEED) $(IDLE_POWER_PERIOD)) && \
	  $(IDLE_POWER_SCRIPT) window --run $* --log $@.run > $@.window,the RTL run $* failed$(comma) see $@.run)
	@mv $@.run $@

# =============================================================================
# Netlist, parasitics and activity of each level
# =============================================================================

# The partition netlist is bound to u_port0 of a copy of the top, and the
# other ports stay RTL. The top's netlist runs with four RTL partitions.
# The kit's ICG model serves the RTL clock gates too.
idle_power_sources_$(PORT) = $(IDLE_POWER_SCRIPT) prepare --netlist $(1)/netlist/$(PORT).v \
    --station rtl/$(STATION).sv --module $(PORT) --instance u_port0 \
    --out-netlist $(1)/sim/$(PORT)_netlist.v --out-station $(1)/sim/$(STATION).sv && \
  printf '%s\n' $(IDLE_POWER_SRAMS) $(filter-out %/$(STATION).sv,$(IDLE_POWER_RTL)) \
    $(1)/sim/$(STATION).sv $(1)/sim/$(PORT)_netlist.v $(IDLE_POWER_BENCH) > $(1)/sim/files.f

idle_power_sources_$(STATION) = printf '%s\n' $(IDLE_POWER_SRAMS) $(IDLE_POWER_PORT_RTL) \
    $(1)/netlist/$(STATION).v $(IDLE_POWER_BENCH) > $(1)/sim/files.f

# $(call idle_power_level,LEVEL)
define idle_power_level
$(IDLE_POWER_DIR)/$(1)/netlist/$(1).v: $(IDLE_POWER_DB_$(1)) $(IDLE_POWER_VIEWS_$(1)) $(IDLE_POWER_FLOW)/write_netlist.tcl
	@echo "idle power: netlist of $(IDLE_POWER_DB_$(1))"
	@$$(call idle_power_step,$(1),$$(call layout,$(IDLE_POWER_FLOW)/write_netlist.tcl,$$(dir $$@)write_netlist.log,$$(IDLE_POWER_ENV_$(1)) \
	  POWER_DB=$(IDLE_POWER_DB_$(1)) POWER_NETLIST=$$@),no netlist from $(IDLE_POWER_DB_$(1)))

$(IDLE_POWER_DIR)/$(1)/parasitics/$(1).spef: $(IDLE_POWER_DB_$(1)) $(IDLE_POWER_VIEWS_$(1)) $(IDLE_POWER_FLOW)/parasitics.tcl
	@echo "idle power: parasitics of $(IDLE_POWER_DB_$(1))"
	@$$(call idle_power_step,$(1),$$(call layout,$(IDLE_POWER_FLOW)/parasitics.tcl,$$(dir $$@)parasitics.log,$$(IDLE_POWER_ENV_$(1)) \
	  POWER_DB=$(IDLE_POWER_DB_$(1)) POWER_SPEF=$$@),no parasitics from $(IDLE_POWER_DB_$(1)))

$(IDLE_POWER_DIR)/$(1)/sim/files.f: $(IDLE_POWER_DIR)/$(1)/netlist/$(1).v $(IDLE_POWER_FLOW)/idle_power.py $(STATION_DESIGN) rtl/$(STATION).sv
	@mkdir -p $$(dir $$@)
	@$$(call idle_power_step,$(1),$$(call idle_power_sources_$(1),$(IDLE_POWER_DIR)/$(1)),the netlist cannot be bound into the bench)

$(foreach case,$(IDLE_POWER_CASES_$(1)),$(eval $(call idle_power_case,$(1),$(case))))
endef

# =============================================================================
# Cases
# =============================================================================

# A case is a bench run with the tops and files that it adds. The open-gate
# case holds the root clock gate of u_port0 open and must fail the check.
IDLE_POWER_RUN_idle        := idle
IDLE_POWER_RUN_workload    := workload
IDLE_POWER_RUN_open_gate   := idle
IDLE_POWER_EXTRA_open_gate := tests/cases/idle_power/root_gate_open.sv
IDLE_POWER_TOPS_open_gate  := idle_power_root_gate_open

# $(call idle_power_case,LEVEL,CASE)
define idle_power_case
$(IDLE_POWER_DIR)/$(1)/$(2)/net.vcd: $(IDLE_POWER_DIR)/$(1)/sim/files.f $(IDLE_POWER_CELLS) \
    $(IDLE_POWER_RTL_DIR)/$(IDLE_POWER_RUN_$(2)).log $(IDLE_POWER_FLOW)/activity_dump.sv \
    $(IDLE_POWER_EXTRA_$(2)) $(IDLE_POWER_ALL_FILES)
	@echo "idle power: netlist run $(1) $(2)"
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(IDLE_POWER_CELLS) $(IDLE_POWER_FLOW)/activity_dump.sv $(IDLE_POWER_EXTRA_$(2)) | \
	  cat $(IDLE_POWER_DIR)/$(1)/sim/files.f - > $$(dir $$@)files.f
	@read from to < $(IDLE_POWER_RTL_DIR)/$(IDLE_POWER_RUN_$(2)).log.window && start=$$$$(date +%s) && \
	  $$(call idle_power_step,$(1),$$(call idle_power_gates,$$(dir $$@)files.f,acs_station_tb idle_power_dump \
	    $(IDLE_POWER_TOPS_$(2)),$$(dir $$@)simulation.log,+test=$(IDLE_POWER_RUN_$(2)) +seed=$(IDLE_POWER_SEED) $(IDLE_POWER_PERIOD) \
	    +dump_from_ns=$$$$from +dump_to_ns=$$$$to +dump_file=$$@,$(IDLE_POWER_DEFINES_$(1))),the netlist run $(2) failed$$(comma) see $$(dir $$@)simulation.log) && \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > $$(dir $$@)simulation_time.txt
	@$$(call idle_power_step,$(1),$(IDLE_POWER_SCRIPT) check-dump --run $(IDLE_POWER_RUN_$(2)) \
	  --log $$(dir $$@)simulation.log --reference $(IDLE_POWER_RTL_DIR)/$(IDLE_POWER_RUN_$(2)).log,the netlist run $(2) left its window)

$(IDLE_POWER_DIR)/$(1)/$(2)/pins.vcd: $(IDLE_POWER_DIR)/$(1)/$(2)/net.vcd $(IDLE_POWER_FLOW)/pin_activity.py
	@$$(call idle_power_step,$(1),python3 $(IDLE_POWER_FLOW)/pin_activity.py --netlist $(IDLE_POWER_DIR)/$(1)/netlist/$(1).v \
	  --scope $(IDLE_POWER_SCOPE_$(1)) --out-scope $(1) --out $$@ $$<,the dump of $(2) cannot be read)

$(IDLE_POWER_DIR)/$(1)/$(2)/power.json: $(IDLE_POWER_DIR)/$(1)/$(2)/pins.vcd $(IDLE_POWER_FLOW)/power.tcl \
    $(if $(filter 1,$(IDLE_POWER_EXTRACT_$(1))),$(IDLE_POWER_DIR)/$(1)/parasitics/$(1).spef)
	@echo "idle power: power of $(1) $(2)"
	@$$(call idle_power_step,$(1),$$(call layout,$(IDLE_POWER_FLOW)/power.tcl,$$(dir $$@)power.log,$$(IDLE_POWER_ENV_$(1)) \
	  POWER_DB=$(IDLE_POWER_DB_$(1)) POWER_PROPAGATED=$(IDLE_POWER_TREE_$(1)) \
	  POWER_SPEF=$(if $(filter 1,$(IDLE_POWER_EXTRACT_$(1))),$(IDLE_POWER_DIR)/$(1)/parasitics/$(1).spef) \
	  POWER_VCD=$$< POWER_SCOPE=$(1) POWER_REPORT=$$@ POWER_BLOCKS=$$(dir $$@)blocks.json),no power of $(2))
endef

$(foreach level,$(IDLE_POWER_LEVELS),$(eval $(call idle_power_level,$(level))))

# =============================================================================
# Verdicts
# =============================================================================

# The top is judged with its four partitions, whose figures are those of
# u_port0 four times. The bench drives every port with the same mix.
IDLE_POWER_PARTS_$(STATION) = --partition $(PORT) $(IDLE_POWER_DIR)/$(PORT)/idle $(IDLE_POWER_DIR)/$(PORT)/workload 4 \
  --note "Partitions: u_port0 counted four times."

# $(call idle_power_verdict,LEVEL,IDLE_CASE,REPORT)
idle_power_verdict = $(IDLE_POWER_SCRIPT) verdict --level $(1) --limit $(IDLE_POWER_LIMIT) \
  --note "$(strip $(call idle_power_note,$(1)))" $(IDLE_POWER_PARTS_$(1)) --idle $(IDLE_POWER_DIR)/$(1)/$(2) \
  --full $(IDLE_POWER_DIR)/$(1)/workload > $(3)

# $(call idle_power_report,LEVEL)
idle_power_report = status=0; $(call idle_power_verdict,$(1),idle,$(IDLE_POWER_DIR)/$(1)/report.txt) || status=$$?; \
  for run in idle workload; do \
    echo "$$run: netlist run $$(cat $(IDLE_POWER_DIR)/$(1)/$$run/simulation_time.txt)"; \
  done >> $(IDLE_POWER_DIR)/$(1)/report.txt; \
  cat $(IDLE_POWER_DIR)/$(1)/report.txt; \
  [ $$status -eq 0 ] && grep -q '^PASS idle-power $(1):' $(IDLE_POWER_DIR)/$(1)/report.txt

.PHONY: idle-power idle-power-port idle-power-station idle-power-rejects

idle-power-port: $(foreach case,idle workload,$(IDLE_POWER_DIR)/$(PORT)/$(case)/power.json)
	@$(call idle_power_report,$(PORT))

idle-power-station: $(foreach level,$(IDLE_POWER_LEVELS),$(foreach case,idle workload,$(IDLE_POWER_DIR)/$(level)/$(case)/power.json))
	@$(call idle_power_report,$(STATION))

# Both levels are judged, and either miss fails the target.
idle-power: $(foreach level,$(IDLE_POWER_LEVELS),$(foreach case,idle workload,$(IDLE_POWER_DIR)/$(level)/$(case)/power.json))
	@status=0; \
	  ( $(call idle_power_report,$(PORT)) ) || status=1; echo; \
	  ( $(call idle_power_report,$(STATION)) ) || status=1; \
	  exit $$status

# The same measurement with the root gate of u_port0 held open must fail on
# the ratio, with the idle power above the limit.
idle-power-rejects: $(foreach case,open_gate workload,$(IDLE_POWER_DIR)/$(PORT)/$(case)/power.json)
	@if $(call idle_power_verdict,$(PORT),open_gate,$(IDLE_POWER_DIR)/$(PORT)/rejects.txt); then \
	  cat $(IDLE_POWER_DIR)/$(PORT)/rejects.txt; echo "idle-power check passed with the root gate held open"; exit 1; \
	fi
	@cat $(IDLE_POWER_DIR)/$(PORT)/rejects.txt
	@grep -Eq '^FAIL idle-power $(PORT): idle [0-9.]+ mW is [0-9.]+ % of full load' $(IDLE_POWER_DIR)/$(PORT)/rejects.txt
	@echo "idle-power check rejects the open root gate as expected"
