# =============================================================================
# activity.mk
# Register-group activity of the workload run
# =============================================================================

# The simulator command line is the idle-power check's RTL run, from
# tools/idlepower.mk, which the Makefile includes.

ACTIVITY_ROOT   := $(BUILD)/d0/activity
ACTIVITY_FLOW   := flow/d0/activity
ACTIVITY_SCRIPT := python3 $(ACTIVITY_FLOW)/register_activity.py
ACTIVITY_WINDOW := python3 flow/checks/idle_power/idle_power.py
ACTIVITY_RUN    := workload
ACTIVITY_SEED   ?= 1
ACTIVITY_MODELS := model/icg_cell.sv model/fakeram7_128x64.sv model/fakeram_256x128.sv
ACTIVITY_MACROS := ICGx1_ASAP7_75t_L fakeram7_128x64 fakeram_256x128

# Revisions
ACTIVITY_REVISIONS  ?= c1 d0
ACTIVITY_DESIGN_c1  ?= designs/$(STATION)_c1.json
ACTIVITY_SOURCES_c1 ?= $(if $(C1_SOURCE_DIR),$(C1_SOURCE_DIR)/patch.log)
ACTIVITY_DESIGN_d0  ?= designs/$(STATION)_d0.json
ACTIVITY_SOURCES_d0 ?=

# A failed step names itself in one FAIL line.
# $(call activity_step,REVISION,COMMAND,WHAT)
activity_step = ( $(2) ) || { echo "FAIL activity $(1): $(3)"; exit 1; }

# $(call activity_list,DESIGN,KEY)
activity_list = $(if $(wildcard $(1)),$(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))'))

# =============================================================================
# One revision
# =============================================================================

# $(call activity_revision,REVISION)
define activity_revision
ACTIVITY_RTL_$(1)   := $$(call activity_list,$(ACTIVITY_DESIGN_$(1)),d["files"])
ACTIVITY_BENCH_$(1) := $$(call activity_list,$(ACTIVITY_DESIGN_$(1)),d["bench"]["files"])
ACTIVITY_TOP_$(1)   := $$(call activity_list,$(ACTIVITY_DESIGN_$(1)),[d["top"]])
ACTIVITY_TB_$(1)    := $$(call activity_list,$(ACTIVITY_DESIGN_$(1)),[d["bench"]["top"]])
ACTIVITY_ALL_$(1)    = $(ACTIVITY_MODELS) $$(ACTIVITY_RTL_$(1)) $$(ACTIVITY_BENCH_$(1))

$(ACTIVITY_ROOT)/$(1)/design.ok: $(ACTIVITY_DESIGN_$(1))
	@mkdir -p $$(dir $$@)
	@test -n "$$(ACTIVITY_RTL_$(1))" || { echo "FAIL activity $(1): $(ACTIVITY_DESIGN_$(1)) lists no design files"; exit 1; }
	@touch $$@

# -----------------------------------------------------------------------------
# Register list
# -----------------------------------------------------------------------------

$(ACTIVITY_ROOT)/$(1)/registers/netlist.json: $(ACTIVITY_ROOT)/$(1)/design.ok $(ACTIVITY_SOURCES_$(1)) \
    $(ACTIVITY_MODELS) $(ACTIVITY_FLOW)/register_list.tcl
	@echo "activity $(1): register list"
	@mkdir -p $$(dir $$@)
	@$$(call activity_step,$(1),ACTIVITY_TOP=$$(ACTIVITY_TOP_$(1)) ACTIVITY_MACROS="$(ACTIVITY_MACROS)" \
	  ACTIVITY_FILES="$(ACTIVITY_MODELS) $$(ACTIVITY_RTL_$(1))" ACTIVITY_THREADS=$(THREADS) ACTIVITY_NETLIST=$$@ \
	  yosys -q -l $$(dir $$@)yosys.log -c $(ACTIVITY_FLOW)/register_list.tcl > /dev/null,no netlist$$(comma) see $$(dir $$@)yosys.log)

$(ACTIVITY_ROOT)/$(1)/registers/register_list.tsv: $(ACTIVITY_ROOT)/$(1)/registers/netlist.json $(ACTIVITY_FLOW)/register_activity.py
	@$$(call activity_step,$(1),$(ACTIVITY_SCRIPT) list --netlist $$< --top $$(ACTIVITY_TOP_$(1)) \
	  --sources $$(ACTIVITY_RTL_$(1)) --out $$@ --clocks $$(dir $$@)clocks.tsv,the registers cannot be listed)

# -----------------------------------------------------------------------------
# Window and dump
# -----------------------------------------------------------------------------

# The window comes from a plain RTL run of the same bench and seed. The
# dump run must then report exactly that window.
$(ACTIVITY_ROOT)/$(1)/rtl/files.f: $(ACTIVITY_ROOT)/$(1)/design.ok
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$(ACTIVITY_ALL_$(1)) > $$@

$(ACTIVITY_ROOT)/$(1)/rtl/$(ACTIVITY_RUN).log: $(ACTIVITY_ROOT)/$(1)/rtl/files.f $(ACTIVITY_SOURCES_$(1)) $(ACTIVITY_MODELS)
	@echo "activity $(1): RTL run $(ACTIVITY_RUN)"
	@mkdir -p $$(dir $$@)
	@start=$$$$(date +%s) && \
	  $$(call activity_step,$(1),$$(call idle_power_rtl,$$<,$$(ACTIVITY_TB_$(1)),$$@.run,+test=$(ACTIVITY_RUN) +seed=$(ACTIVITY_SEED)) && \
	    $(ACTIVITY_WINDOW) window --run $(ACTIVITY_RUN) --log $$@.run > $$@.window,the RTL run failed or gave no window$$(comma) see $$@.run) && \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > $$(dir $$@)simulation_time.txt
	@mv $$@.run $$@

$(ACTIVITY_ROOT)/$(1)/dump/$(ACTIVITY_RUN).vcd: $(ACTIVITY_ROOT)/$(1)/rtl/$(ACTIVITY_RUN).log $(ACTIVITY_FLOW)/activity_dump.sv
	@echo "activity $(1): dump run"
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $(ACTIVITY_FLOW)/activity_dump.sv | cat $(ACTIVITY_ROOT)/$(1)/rtl/files.f - > $$(dir $$@)files.f
	@read from to < $$<.window && start=$$$$(date +%s) && \
	  $$(call activity_step,$(1),$$(call idle_power_rtl,$$(dir $$@)files.f,$$(ACTIVITY_TB_$(1)) register_activity_dump,$$(dir $$@)simulation.log,\
	    +test=$(ACTIVITY_RUN) +seed=$(ACTIVITY_SEED) +dump_from_ns=$$$$from +dump_to_ns=$$$$to +dump_file=$$@),the dump run failed$$(comma) see $$(dir $$@)simulation.log) && \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > $$(dir $$@)simulation_time.txt
	@$$(call activity_step,$(1),$(ACTIVITY_WINDOW) check-dump --run $(ACTIVITY_RUN) --log $$(dir $$@)simulation.log \
	  --reference $$<,the dump run left its window)

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

$(ACTIVITY_ROOT)/$(1)/summary.txt: $(ACTIVITY_ROOT)/$(1)/registers/register_list.tsv \
    $(ACTIVITY_ROOT)/$(1)/dump/$(ACTIVITY_RUN).vcd $(ACTIVITY_FLOW)/register_activity.py
	@echo "activity $(1): register activity"
	@start=$$$$(date +%s) && \
	  $$(call activity_step,$(1),$(ACTIVITY_SCRIPT) measure --registers $$< --clocks $$(dir $$<)clocks.tsv --vcd $(ACTIVITY_ROOT)/$(1)/dump/$(ACTIVITY_RUN).vcd \
	    --scope $$(ACTIVITY_TB_$(1)).dut --window $(ACTIVITY_ROOT)/$(1)/rtl/$(ACTIVITY_RUN).log.window \
	    --revision $(1) --run $(ACTIVITY_RUN) --out $$(dir $$@),the dump cannot be measured) && \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > $$(dir $$@)measure_time.txt

.PHONY: activity-$(1)
activity-$(1): $(ACTIVITY_ROOT)/$(1)/summary.txt
	@cat $$<
endef

$(foreach revision,$(ACTIVITY_REVISIONS),$(eval $(call activity_revision,$(revision))))
