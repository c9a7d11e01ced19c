# =============================================================================
# c1.mk
# C1 sources, metal-only ECO of the top, sign-off and checks
# =============================================================================

# C1 is a metal-only ECO of the routed C0 top. Its copy of the sources is
# rtl/, model/ and tb/ with eco/c0.patch and then eco/c1.patch applied, in a
# folder of its own, so that C0's copy stays as C0 built it.

C1_PATCHES        := eco/c0.patch eco/c1.patch
C1_SOURCE_DIR     := $(BUILD)/c1/src
C1_STATION_DESIGN := designs/$(STATION)_c1.json
C1_PORT_DESIGN    := designs/$(PORT)_c1.json

# =============================================================================
# Sources
# =============================================================================

$(C1_SOURCE_DIR)/inputs.sha: FORCE
	$(call update_stamp,$@,$(C0_SOURCES) $(C1_PATCHES),)

$(C1_SOURCE_DIR)/patch.log: $(C1_SOURCE_DIR)/inputs.sha
	@test "$(C1_SOURCE_DIR)" = build/c1/src || { echo "C1 is built with BUILD=build, which its design files name"; exit 1; }
	@rm -rf $(C1_SOURCE_DIR)/rtl $(C1_SOURCE_DIR)/model $(C1_SOURCE_DIR)/tb
	@cp -r rtl model tb $(C1_SOURCE_DIR)/
	@for patch in $(C1_PATCHES); do \
	  echo "$$patch:"; patch -p1 --no-backup-if-mismatch -d $(C1_SOURCE_DIR) < $$patch || exit 1; \
	done > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@echo "C1 sources: $$(grep -c '^patching file' $@) files patched in $(C1_SOURCE_DIR)"

.PHONY: c1-sources
c1-sources: $(C1_SOURCE_DIR)/patch.log

C1_STATION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C1_STATION_DESIGN)"))["files"]))')

# =============================================================================
# Synthesis of the top
# =============================================================================

# The C1 RTL is synthesized as A0's top was, with the partitions as black
# boxes. Its netlist is the reference that the spare mapping is found
# against, and sign-off proves the C1 layout against it.
STATION_C1_SYNTH_DIR := $(STATION_DIR)/c1_synth
STATION_C1_NETLIST   := $(STATION_C1_SYNTH_DIR)/$(STATION).v

$(STATION_C1_SYNTH_DIR)/inputs.sha: $(C1_SOURCE_DIR)/patch.log FORCE
	$(call update_stamp,$@,$(C1_STATION_RTL) $(STATION_SDC) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SYNTH_SETTINGS))

$(STATION_C1_NETLIST): $(STATION_C1_SYNTH_DIR)/inputs.sha
	@echo "synthesis $(STATION) C1"
	@rm -rf $(STATION_C1_SYNTH_DIR)/stages
	@$(call synthesize,$(STATION),$(C1_STATION_RTL),$(STATION_SDC),$(STATION_C1_SYNTH_DIR),$(PORT))
	@cat $(STATION_C1_SYNTH_DIR)/counts.rpt

.PHONY: c1-synth
c1-synth: $(STATION_C1_NETLIST)

include tools/c1.mk

# =============================================================================
# Spare mapping
# =============================================================================

# The change is found by simulation of the C0 netlist of the top against the
# C1 synthesis, and mapped onto the spares near the registers that it
# changes. APB accesses at the addresses of the register map's first page
# fill half of the patterns.
STATION_C1_MAP_DIR := $(STATION_DIR)/c1_map
STATION_C1_DIR     := $(STATION_DIR)/c1
C1_MAPPING         := $(STATION_C1_MAP_DIR)/c1_mapping.json
C1_LIBERTY         := $(TYPICAL_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_typical.lib
C1_MAP_SCRIPTS     := flow/c1/spare_map.py flow/c1/def_wires.py flow/c0/netlist_patch.py
C1_ADDRESSES       := 0 4 8 10 14 18 1c 20
C1_ACCESS          := 'port apb_psel=1' 'port apb_penable=1' 'register u_apb.pready_reg=0' \
                      'register u_apb.core_pending=0' 'register u_apb_reset.stage2=1'

$(STATION_C1_MAP_DIR)/inputs.sha: $(STATION_C1_NETLIST) $(STATION_C0_DIR)/$(STATION).gds $(PORT_C0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_C1_NETLIST) $(STATION_C0_DIR)/$(STATION).v $(STATION_C0_DIR)/$(STATION).def \
	  $(C1_MAP_SCRIPTS) $(PORT_C0_VIEWS_DIR)/$(PORT)_typical.lib,$(C1_LIBERTY) $(C1_ADDRESSES) $(C1_ACCESS))

$(C1_MAPPING): $(STATION_C1_MAP_DIR)/inputs.sha
	@echo "C1 spare mapping $(STATION)"
	@rm -f $@
	@python3 flow/c1/spare_map.py --routed $(STATION_C0_DIR)/$(STATION).v --revised $(STATION_C1_NETLIST) \
	  --def $(STATION_C0_DIR)/$(STATION).def --liberty $(C1_LIBERTY) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) \
	  --addresses $(C1_ADDRESSES) --fixed $(C1_ACCESS) --out $(STATION_C1_MAP_DIR) \
	  > $(STATION_C1_MAP_DIR)/spare_map.log 2>&1 || { tail -30 $(STATION_C1_MAP_DIR)/spare_map.log; exit 1; }
	@sed -n '/^Spares used/,/^Register/p' $(STATION_C1_MAP_DIR)/c1_mapping.rpt

# =============================================================================
# Routing and the merged top
# =============================================================================

# Only the branches and new nets are routed, in a copy of the top where
# every other wire near the change is held. The merged DEF is C0's with the
# stubs taken out and the new wiring added.
C1_ROUTE_DIR   := $(STATION_C1_DIR)/routing
C1_LAYOUT_ENV  := MACRO_LEFS="$(MACRO_LEFS) $(PORT_C0_VIEWS_DIR)/$(PORT).lef"
STATION_C1_ENV := DESIGN=$(STATION) BUILD_DIR=$(STATION_DIR) SDC_FILE=$(STATION_SDC) \
                  NETLIST=$(STATION_NETLIST) REVISION=B0 $(C1_LAYOUT_ENV) \
                  SLOW_LIBS="$(SLOW_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_slow.lib" \
                  FAST_LIBS="$(FAST_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_fast.lib" \
                  TYPICAL_LIBS="$(TYPICAL_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_typical.lib" \
                  C1_DEF=$(STATION_C1_DIR)/merged.def C1_NETS=$(STATION_C1_DIR)/changed_nets.txt

$(STATION_C1_DIR)/inputs.sha: $(C1_MAPPING) FORCE
	$(call update_stamp,$@,$(C1_MAPPING) $(STATION_C0_DIR)/$(STATION).def $(PORT_C0_VIEWS_DIR)/$(PORT).lef \
	  flow/c1/route_branches.py flow/c1/def_edit.py flow/c1/def_wires.py flow/c1/route.tcl flow/c1/c1.tcl \
	  $(STATION_SDC) $(STATION_COMMON) tools/c1.mk flow/common/gds_merge.py,$(PORT_SETTINGS))

$(STATION_C1_DIR)/$(STATION).gds: $(STATION_C1_DIR)/inputs.sha
	@echo "C1 metal change $(STATION)"
	@rm -rf $(C1_ROUTE_DIR) && mkdir -p $(C1_ROUTE_DIR)
	@env $(C1_LAYOUT_ENV) python3 flow/c1/route_branches.py --def $(STATION_C0_DIR)/$(STATION).def --mapping $(C1_MAPPING) \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) --router '$(C1_ROUTER)' --script flow/c1/route.tcl \
	  --no-access '$(C1_NO_ACCESS)' --out $(C1_ROUTE_DIR)
	@python3 flow/c1/def_edit.py final --def $(STATION_C0_DIR)/$(STATION).def --mapping $(C1_MAPPING) \
	  --tech-lef $(TECH_LEF) --routed $(C1_ROUTE_DIR)/routed.def --out $(STATION_C1_DIR)/merged.def \
	  > $(STATION_C1_DIR)/merge.rpt
	@python3 -c 'import json; print("\n".join(json.load(open("$(C1_MAPPING)"))["routed_nets"]))' \
	  > $(STATION_C1_DIR)/changed_nets.txt
	@$(call layout,flow/c1/c1.tcl,$(STATION_C1_DIR)/c1.log,$(STATION_C1_ENV) C1_WINDOW="$$(cat $(C1_ROUTE_DIR)/window.txt)")
	@cat $(STATION_C1_DIR)/merge.rpt $(STATION_C1_DIR)/reports/setup_modes.rpt $(STATION_C1_DIR)/reports/hold.rpt \
	  $(STATION_C1_DIR)/reports/changed_paths.rpt
	@$(call stream_gds,$(STATION),$(STATION_C1_DIR)/$(STATION).def,$@,$(STATION_C0_PORT_VIEWS))

.PHONY: c1-map c1-station
c1-map:     $(C1_MAPPING)
c1-station: $(STATION_C1_DIR)/$(STATION).gds
