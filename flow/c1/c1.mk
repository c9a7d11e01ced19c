# =============================================================================
# c1.mk
# C1 sources, metal-only ECO of the top, sign-off and checks
# =============================================================================

# C1 is a metal-only ECO of the routed C0 top. Its copy of the sources is
# rtl/, model/ and tb/ with eco/c0.patch, eco/c0_throttle.patch and then eco/c1.patch applied, in a
# folder of its own, so that C0's copy stays as C0 built it.

C1_PATCHES        := eco/c0.patch eco/c0_throttle.patch eco/c1.patch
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
# fill half of the patterns. Those accesses fix the conditions below, so a
# term can match every pattern and still be wrong. Each candidate is
# therefore built and its next states proven equal to the C1 synthesis,
# and the first that is proven is kept.
STATION_C1_MAP_DIR := $(STATION_DIR)/c1_map
STATION_C1_DIR     := $(STATION_DIR)/c1
C1_MAPPING         := $(STATION_C1_MAP_DIR)/c1_mapping.json
C1_LIBERTY         := $(TYPICAL_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_typical.lib
C1_MAP_SCRIPTS     := flow/c1/spare_map.py flow/c1/def_wires.py flow/c0/netlist_patch.py
C1_ADDRESSES       := 0 4 8 10 14 18 1c 20
# Reach of the spare choice around each changed register. A C0 top laid out
# from the reserved-Type decode has no free NAND within 20 um of one STATUS
# read register, and every cell finds a spare within 24 um.
C1_SPARE_RADIUS_UM := 24
C1_ACCESS          := 'port apb_psel=1' 'port apb_penable=1' 'register u_apb.pready_reg=0' \
                      'register u_apb.core_pending=0' 'register u_apb_reset.stage2=1'

$(STATION_C1_MAP_DIR)/inputs.sha: $(STATION_C1_NETLIST) $(STATION_C0_DIR)/$(STATION).gds $(PORT_C0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_C1_NETLIST) $(STATION_C0_DIR)/$(STATION).v $(STATION_C0_DIR)/$(STATION).def \
	  $(C1_MAP_SCRIPTS) $(PORT_C0_VIEWS_DIR)/$(PORT)_typical.lib tools/c1.mk,$(C1_LIBERTY) $(C1_ADDRESSES) $(C1_ACCESS) \
	  $(C1_SPARE_RADIUS_UM) $(C1_PROVE))

$(C1_MAPPING): $(STATION_C1_MAP_DIR)/inputs.sha
	@echo "C1 spare mapping $(STATION)"
	@rm -f $@
	@python3 flow/c1/spare_map.py --routed $(STATION_C0_DIR)/$(STATION).v --revised $(STATION_C1_NETLIST) \
	  --def $(STATION_C0_DIR)/$(STATION).def --liberty $(C1_LIBERTY) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) \
	  --addresses $(C1_ADDRESSES) --fixed $(C1_ACCESS) --spare-radius-um $(C1_SPARE_RADIUS_UM) \
	  --prove '$(C1_PROVE)' --prove-differs $(C1_PROVE_DIFFERS) --out $(STATION_C1_MAP_DIR) \
	  > $(STATION_C1_MAP_DIR)/spare_map.log 2>&1 || { tail -30 $(STATION_C1_MAP_DIR)/spare_map.log; exit 1; }
	@sed -n '/^Proof/p;/^Spares used/,/^Register/p' $(STATION_C1_MAP_DIR)/c1_mapping.rpt

# =============================================================================
# Routing and the merged top
# =============================================================================

# Only the branches and new nets are routed, in a copy of the top where
# every other wire near the change is held. The merged DEF is C0's with the
# stubs taken out and the new wiring added.
C1_ROUTE_DIR   := $(STATION_C1_DIR)/routing
C1_HELD_LAYERS := V3 M4 V4 M5 V5 M6 V6 M7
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
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) --routed $(C1_ROUTE_DIR)/routed.def --joins $(C1_ROUTE_DIR)/joins.json \
	  --out $(STATION_C1_DIR)/merged.def \
	  > $(STATION_C1_DIR)/merge.rpt
	@python3 -c 'import json; print("\n".join(json.load(open("$(C1_MAPPING)"))["routed_nets"]))' \
	  > $(STATION_C1_DIR)/changed_nets.txt
	@$(call layout,flow/c1/c1.tcl,$(STATION_C1_DIR)/c1.log,$(STATION_C1_ENV) C1_WINDOW="$$(cat $(C1_ROUTE_DIR)/window.txt)")
	@cat $(STATION_C1_DIR)/merge.rpt $(STATION_C1_DIR)/reports/setup_modes.rpt $(STATION_C1_DIR)/reports/hold.rpt \
	  $(STATION_C1_DIR)/reports/changed_paths.rpt
	@$(call stream_gds,$(STATION),$(STATION_C1_DIR)/$(STATION).def,$@.new,$(STATION_C0_PORT_VIEWS))
	@$(PYTHON_EXE) flow/c1/gds_layers.py --before $(STATION_C0_DIR)/$(STATION).gds --after $@.new \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --held $(C1_HELD_LAYERS) --out $(STATION_C1_DIR)/reports/gds_layers.rpt
	@mv $@.new $@

.PHONY: c1-map c1-station
c1-map:     $(C1_MAPPING)
c1-station: $(STATION_C1_DIR)/$(STATION).gds

# The station's views are written from its C1 database, with C0's
# partition views of each corner inside.
STATION_C1_VIEWS_DIR := $(STATION_DIR)/c1_views
STATION_C1_VIEWS     := $(call station_view_files,c1_views)

$(STATION_C1_VIEWS_DIR)/inputs.sha: $(STATION_C1_DIR)/$(STATION).gds $(PORT_C0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_C1_DIR)/$(STATION).odb $(STATION_C1_DIR)/$(STATION).spef $(filter-out %.gds,$(PORT_C0_VIEWS)) \
	  $(STATION_SDC) $(STATION_COMMON) flow/acs_station/views.tcl,$(PORT_SETTINGS))

$(STATION_C1_VIEWS) &: $(STATION_C1_VIEWS_DIR)/inputs.sha
	@echo "C1 views $(STATION)"
	@$(call station_views,c1,c1_views,$(STATION_C1_ENV))

.PHONY: views-station-c1
views-station-c1: $(STATION_C1_VIEWS)

# =============================================================================
# Sign-off and checks
# =============================================================================

# The partition is C0's, so its C0 run is the partition's sign-off for C1.
signoff-c1-station: c1-station
	signoff run signoff/$(STATION)_c1.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(STATION)_c1

# The own checks read C0's partition and the C1 top.
C1_CHECK_VARIABLES := REVISION=B0 REVISION_NAME=c1 STATION_DESIGN=$(C1_STATION_DESIGN) PORT_DESIGN=$(C0_PORT_DESIGN) \
                      SIM_PORT_NETLIST=$(PORT_C0_DIR)/$(PORT).v \
                      SCAN_PORT_REPORT=$(PORT_C0_DIR)/reports/scan_chains.rpt \
                      SCAN_PORT_ORDER=$(PORT_C0_DIR)/reports/scan_order.txt \
                      PORT_FINAL_DIR=$(PORT_C0_DIR) METRICS_PORT_LEF=$(PORT_C0_VIEWS_DIR)/$(PORT).lef \
                      IDLE_POWER_STAGE=c0 IDLE_POWER_PORT_VIEWS=$(PORT_C0_VIEWS_DIR)

own-checks-c1:
	@$(MAKE) --no-print-directory c0 c1-station
	@$(MAKE) --no-print-directory own-checks $(C1_CHECK_VARIABLES)

# The hand-off of C1 holds C0's partition and the C1 top with its own views.
handoff-c1: c0 c1-station views-station-c1
	@$(call handoff,C1,$(HANDOFF_DIR)/c1,$(PORT_C0_DIR),$(PORT_C0_VIEWS_DIR),$(STATION_C1_DIR),$(STATION_C1_VIEWS_DIR))

handoff-check-c1:
	@$(call handoff_check,$(HANDOFF_DIR)/c1)

.PHONY: signoff-c1-station own-checks-c1 handoff-c1 handoff-check-c1

# =============================================================================
# Release 1.2 checksums
# =============================================================================

# SHA-256 of the two C0 DEFs of release 1.2, by path inside the build
# folder. They match a build of the release's own commit only.
RELEASE_1_2_CHECKSUMS := runs/r22_def_checksums.txt

.PHONY: release-1.2-checksums
release-1.2-checksums:
	@$(call compare_checksums,$(RELEASE_1_2_CHECKSUMS),$(BUILD),$(BUILD)/checks/release_1_2/checksums.rpt,release 1.2)

# =============================================================================
# Revision C1 from the A0 make
# =============================================================================

# C1 starts from the C0 top, which starts from B0, so those layouts are
# built first. The partition's C0 sign-off and the top's C1 sign-off then
# run, with the own checks at C1, the write-bound margin, the stepping read
# and the hand-off. Every step runs even when one before it fails, and the
# target fails if any did.
C1_LAYOUT_STEPS := signoff-c1-station own-checks-c1 write-bound-margin stepping-check handoff-c1 handoff-check-c1
C1_STEPS        := signoff-c0-port $(C1_LAYOUT_STEPS)

.PHONY: revision-c1
revision-c1:
	@failed=""; start=$$(date +%s); \
	  $(MAKE) --no-print-directory c1-sources || failed="$$failed c1-sources"; \
	  $(MAKE) --no-print-directory a0-b0-layouts || failed="$$failed a0-b0-layouts"; \
	  $(MAKE) --no-print-directory c0 c0-station || failed="$$failed c0-layouts"; \
	  for step in $(C1_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  echo "revision C1: $$(( ($$(date +%s) - start) / 60 )) min"; \
	  if [ -n "$$failed" ]; then echo "revision C1 steps failed:$$failed"; exit 1; fi; \
	  echo "revision C1 steps passed"

# =============================================================================
# Continuous integration
# =============================================================================

# C1's bench, mutants, coverage and planted fault run beside the others.
.PHONY: ci-signoff-c1
ci-signoff-c1: c1-sources
	signoff run signoff/$(STATION)_c1.toml --only lock,design,bench,mutants,coverage,faults -j 6 \
	  --out $(BUILD)/signoff/ci-$(STATION)-c1-bench

# =============================================================================
# Picture
# =============================================================================

# The window of the change on the top's north strip: partitions and
# SRAMs dark, cells grey, spares blue, used spares red, the changed
# registers orange, new M2 wires green and new M3 wires white
.PHONY: pictures-c1
pictures-c1: $(STATION_C1_DIR)/$(STATION).gds
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) flow/c1/metal_picture.py --def $(STATION_C1_DIR)/$(STATION).def --routed $(C1_ROUTE_DIR)/routed.def \
	  --mapping $(C1_MAPPING) --lef $(CELL_LEFS) $(MACRO_LEFS) $(PORT_C0_VIEWS_DIR)/$(PORT).lef \
	  --window $$(cat $(C1_ROUTE_DIR)/window.txt) \
	  --out $(BUILD)/pictures/$(STATION)_c1.png
