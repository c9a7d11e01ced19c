# =============================================================================
# c0.mk
# C0 sources, patch, layouts, sign-off and checks of both levels
# =============================================================================

# C0 is a functional ECO on the routed B0 databases. The released rtl/,
# model/ and tb/ stay as they are: eco/c0.patch and then
# eco/c0_throttle.patch, which charges the side write's held cycles in the
# ingress throttle, are applied to a copy in the build folder, which designs/acs_port_c0.json and acs_station_c0.json name.
# C0 keeps B0's figures, so every C0 stage reads the constraints at
# REVISION=B0 and writes into folders named c0.

C0_PATCHES     := eco/c0.patch eco/c0_throttle.patch
C0_SOURCE_DIR  := $(BUILD)/c0/src
C0_SOURCES     := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
C0_PORT_DESIGN := designs/$(PORT)_c0.json
C0_STATION_DESIGN := designs/$(STATION)_c0.json
include tools/c0.mk

C0_SCRIPTS     := flow/c0/eco.tcl flow/c0/c0.tcl flow/b0/b0.tcl flow/d0/acs_port/downsize.tcl

# =============================================================================
# Sources
# =============================================================================

$(C0_SOURCE_DIR)/inputs.sha: FORCE
	$(call update_stamp,$@,$(C0_SOURCES) $(C0_PATCHES),)

# The design files name the copy by its path below the checkout.
$(C0_SOURCE_DIR)/patch.log: $(C0_SOURCE_DIR)/inputs.sha
	@test "$(C0_SOURCE_DIR)" = build/c0/src || { echo "C0 is built with BUILD=build, which its design files name"; exit 1; }
	@rm -rf $(C0_SOURCE_DIR)/rtl $(C0_SOURCE_DIR)/model $(C0_SOURCE_DIR)/tb
	@cp -r rtl model tb $(C0_SOURCE_DIR)/
	@for patch in $(C0_PATCHES); do \
	  echo "$$patch:"; patch -p1 --no-backup-if-mismatch -d $(C0_SOURCE_DIR) < $$patch || exit 1; \
	done > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@echo "C0 sources: $$(grep -c '^patching file' $@) files patched in $(C0_SOURCE_DIR)"

C0_PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C0_PORT_DESIGN)"))["files"]))')

.PHONY: c0-sources
c0-sources: $(C0_SOURCE_DIR)/patch.log

# =============================================================================
# Partition
# =============================================================================

PORT_C0_SYNTH_DIR := $(PORT_DIR)/c0_synth
PORT_C0_PATCH_DIR := $(PORT_DIR)/c0_patch
PORT_C0_DIR       := $(PORT_DIR)/c0
PORT_C0_VIEWS_DIR := $(PORT_DIR)/c0_views
PORT_C0_NETLIST   := $(PORT_C0_SYNTH_DIR)/$(PORT).v
# Useful skew for the partition. The reset synchronizer's output stage is
# clocked from two buffer levels above its leaf for its path to table_ready,
# and the ingress ready register and the egress skid flag two buffers later
# for the patch's cones from the carry count and egress_ready. The
# idle_cycles paths keep B0's cells, which leave 10 to 24 ps of setup at SS
# and 0 to 6 ps of hold at FF. The skew's load on the free branch took
# idle_limit[2] 0.3 ps under hold, so that bit's AND gate takes its RVT twin
# (about 4 ps more at FF for 12 ps at SS). Patch cells on paths under the
# setup margin take their SLVT twins.
PORT_C0_SKEW      := C0_EARLY_CLOCKS="u_clocking.u_reset_sync.stage2* 2" \
                     C0_LATE_CLOCKS="u_front.u_ingress.ready_reg* 2 u_egress_buffer.skid_valid* 2" \
                     C0_KEPT_INPUTS="idle_cycles*" \
                     C0_SLOWER_CELLS="_068029_ AND2x2_ASAP7_75t_R" \
                     C0_FAST_PATCH=1 C0_DOWNSIZE_SLACK=50
PORT_C0_ENV       := $(PORT_ENV) REVISION=B0 $(C0_LAYOUT_ENVIRONMENT) $(PORT_C0_SKEW) \
                     C0_PATCH=$(PORT_C0_PATCH_DIR)/c0_patch.tcl C0_CLOCKS=$(PORT_C0_PATCH_DIR)/c0_registers.txt \
                     C0_FREED=$(PORT_C0_PATCH_DIR)/c0_freed_clock_cells.txt

# The patched RTL is synthesized as A0 was, from a copy of its own.
$(PORT_C0_SYNTH_DIR)/inputs.sha: $(C0_SOURCE_DIR)/patch.log FORCE
	$(call update_stamp,$@,$(C0_PORT_RTL) $(PORT_SDC) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SYNTH_SETTINGS))

$(PORT_C0_NETLIST): $(PORT_C0_SYNTH_DIR)/inputs.sha
	@echo "synthesis $(PORT) C0"
	@rm -rf $(PORT_C0_SYNTH_DIR)/stages $(PORT_C0_SYNTH_DIR)/rtl
	@mkdir -p $(PORT_C0_SYNTH_DIR)/rtl && cp $(C0_PORT_RTL) $(PORT_C0_SYNTH_DIR)/rtl/
	@$(call synthesize,$(PORT),$(addprefix $(PORT_C0_SYNTH_DIR)/rtl/,$(notdir $(C0_PORT_RTL))),$(PORT_SDC),$(PORT_C0_SYNTH_DIR),)
	@cat $(PORT_C0_SYNTH_DIR)/counts.rpt

# The fan-in cones of the changed registers, taken from the new netlist into
# the routed B0 netlist
$(PORT_C0_PATCH_DIR)/inputs.sha: $(PORT_C0_NETLIST) $(PORT_DIR)/b0/$(PORT).gds FORCE
	$(call update_stamp,$@,$(PORT_C0_NETLIST) $(PORT_DIR)/b0/$(PORT).v $(PORT_DIR)/synth/$(PORT).v flow/c0/netlist_patch.py,$(TYPICAL_LIBS))

$(PORT_C0_PATCH_DIR)/c0_patch.tcl: $(PORT_C0_PATCH_DIR)/inputs.sha
	@echo "C0 patch $(PORT)"
	@rm -f $@
	@python3 flow/c0/netlist_patch.py --routed $(PORT_DIR)/b0/$(PORT).v --released $(PORT_DIR)/synth/$(PORT).v \
	  --revised $(PORT_C0_NETLIST) --liberty $(TYPICAL_LIBS) --out $(PORT_C0_PATCH_DIR) \
	  > $(PORT_C0_PATCH_DIR)/patch.log 2>&1 || { tail -30 $(PORT_C0_PATCH_DIR)/patch.log; exit 1; }
	@sed -n '/^Revision against/,/^$$/p' $(PORT_C0_PATCH_DIR)/c0_patch.rpt

$(PORT_C0_DIR)/inputs.sha: $(PORT_C0_PATCH_DIR)/c0_patch.tcl FORCE
	$(call update_stamp,$@,$(PORT_DIR)/b0/$(PORT).odb $(PORT_DIR)/b0/$(PORT).spef $(PORT_C0_PATCH_DIR)/c0_patch.tcl \
	  $(PORT_C0_PATCH_DIR)/c0_registers.txt $(PORT_C0_PATCH_DIR)/c0_freed_clock_cells.txt $(PORT_SDC) $(PORT_COMMON) $(C0_SCRIPTS) flow/common/gds_merge.py,$(LAYOUT_SETTINGS) $(C0_LAYOUT_ENVIRONMENT) $(PORT_C0_SKEW))

$(PORT_C0_DIR)/$(PORT).gds: $(PORT_C0_DIR)/inputs.sha
	@echo "C0 patch and repair $(PORT)"
	@$(call layout,flow/c0/eco.tcl,$(PORT_C0_DIR)/round1.log,$(PORT_C0_ENV) C0_ROUND=1)
	@$(call layout,flow/c0/eco.tcl,$(PORT_C0_DIR)/round2.log,$(PORT_C0_ENV) C0_ROUND=2)
	@cat $(PORT_C0_DIR)/reports/changes.rpt $(PORT_C0_DIR)/reports/setup_modes.rpt $(PORT_C0_DIR)/reports/hold.rpt
	@$(call stream_gds,$(PORT),$(PORT_C0_DIR)/$(PORT).def,$@,)

PORT_C0_VIEWS := $(PORT_C0_VIEWS_DIR)/$(PORT).lef $(PORT_C0_VIEWS_DIR)/$(PORT).gds \
                 $(foreach corner,slow typical fast,$(PORT_C0_VIEWS_DIR)/$(PORT)_$(corner).lib)

$(PORT_C0_VIEWS_DIR)/inputs.sha: $(PORT_C0_DIR)/$(PORT).gds FORCE
	$(call update_stamp,$@,$< $(PORT_C0_DIR)/$(PORT).odb $(PORT_C0_DIR)/$(PORT).spef $(PORT_SDC) $(PORT_COMMON) flow/c0/views.tcl,$(LAYOUT_SETTINGS))

# Each corner's view is written in a session of its own.
$(PORT_C0_VIEWS) &: $(PORT_C0_VIEWS_DIR)/inputs.sha
	@echo "C0 views $(PORT)"
	@$(foreach corner,slow typical fast,$(call layout,flow/c0/views.tcl,$(PORT_C0_VIEWS_DIR)/views_$(corner).log,$(PORT_ENV) REVISION=B0 VIEW_CORNER=$(corner)) && ) true
	@cp $(PORT_C0_DIR)/$(PORT).gds $(PORT_C0_VIEWS_DIR)/$(PORT).gds

# =============================================================================
# Top
# =============================================================================

# The top's RTL is unchanged. It takes the partition's C0 views and its own
# spares, and is repaired where its timing needs it.
STATION_C0_DIR        := $(STATION_DIR)/c0
STATION_C0_PORT_VIEWS := $(PORT_C0_VIEWS_DIR)/$(PORT).lef $(PORT_C0_VIEWS_DIR)/$(PORT).gds
STATION_C0_ENV        := DESIGN=$(STATION) BUILD_DIR=$(STATION_DIR) SDC_FILE=$(STATION_SDC) \
                         NETLIST=$(STATION_NETLIST) REVISION=B0 $(C0_LAYOUT_ENVIRONMENT) \
                         MACRO_LEFS="$(MACRO_LEFS) $(PORT_C0_VIEWS_DIR)/$(PORT).lef" \
                         SLOW_LIBS="$(SLOW_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_slow.lib" \
                         FAST_LIBS="$(FAST_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_fast.lib" \
                         TYPICAL_LIBS="$(TYPICAL_LIBS) $(PORT_C0_VIEWS_DIR)/$(PORT)_typical.lib"

$(STATION_C0_DIR)/inputs.sha: $(STATION_DIR)/b0/$(STATION).gds $(PORT_C0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_DIR)/b0/$(STATION).odb $(STATION_DIR)/b0/$(STATION).spef $(PORT_C0_VIEWS) $(STATION_SDC) $(STATION_COMMON) $(C0_SCRIPTS) flow/common/gds_merge.py,$(PORT_SETTINGS) $(C0_LAYOUT_ENVIRONMENT))

$(STATION_C0_DIR)/$(STATION).gds: $(STATION_C0_DIR)/inputs.sha
	@echo "C0 spares and repair $(STATION)"
	@$(call layout,flow/c0/eco.tcl,$(STATION_C0_DIR)/round1.log,$(STATION_C0_ENV) C0_ROUND=1)
	@$(call layout,flow/c0/eco.tcl,$(STATION_C0_DIR)/round2.log,$(STATION_C0_ENV) C0_ROUND=2)
	@cat $(STATION_C0_DIR)/reports/changes.rpt $(STATION_C0_DIR)/reports/setup_modes.rpt $(STATION_C0_DIR)/reports/hold.rpt
	@$(call stream_gds,$(STATION),$(STATION_C0_DIR)/$(STATION).def,$@,$(STATION_C0_PORT_VIEWS))

# The station's views are written from its C0 database, with the C0
# partition's views of each corner inside.
STATION_C0_VIEWS_DIR := $(STATION_DIR)/c0_views
STATION_C0_VIEWS     := $(call station_view_files,c0_views)

$(STATION_C0_VIEWS_DIR)/inputs.sha: $(STATION_C0_DIR)/$(STATION).gds $(PORT_C0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_C0_DIR)/$(STATION).odb $(STATION_C0_DIR)/$(STATION).spef $(filter-out %.gds,$(PORT_C0_VIEWS)) \
	  $(STATION_SDC) $(STATION_COMMON) flow/acs_station/views.tcl,$(PORT_SETTINGS))

$(STATION_C0_VIEWS) &: $(STATION_C0_VIEWS_DIR)/inputs.sha
	@echo "C0 views $(STATION)"
	@$(call station_views,c0,c0_views,$(STATION_C0_ENV))

.PHONY: views-station-c0
views-station-c0: $(STATION_C0_VIEWS)

# =============================================================================
# Sign-off and checks
# =============================================================================

signoff-c0-port: c0
	signoff run signoff/$(PORT)_c0.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PORT)_c0

signoff-c0-station: c0-station
	signoff run signoff/$(STATION)_c0.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(STATION)_c0

# The own checks read the c0 folders, the C0 sources and the chain report
# that the C0 stage wrote with its new flops.
C0_CHECK_VARIABLES := REVISION=B0 REVISION_NAME=c0 STATION_DESIGN=$(C0_STATION_DESIGN) PORT_DESIGN=$(C0_PORT_DESIGN) \
                      SCAN_PORT_REPORT=$(PORT_C0_DIR)/reports/scan_chains.rpt \
                      SCAN_PORT_ORDER=$(PORT_C0_DIR)/reports/scan_order.txt

own-checks-c0:
	@$(MAKE) --no-print-directory c0 c0-station
	@$(MAKE) --no-print-directory own-checks $(C0_CHECK_VARIABLES)

handoff-c0: c0 c0-station views-station-c0
	@$(call handoff,C0,$(HANDOFF_DIR)/c0,$(PORT_C0_DIR),$(PORT_C0_VIEWS_DIR),$(STATION_C0_DIR),$(STATION_C0_VIEWS_DIR))

handoff-check-c0:
	@$(call handoff_check,$(HANDOFF_DIR)/c0)

.PHONY: c0 c0-station signoff-c0-port signoff-c0-station own-checks-c0 handoff-c0 handoff-check-c0
c0:         $(PORT_C0_DIR)/$(PORT).gds $(PORT_C0_VIEWS)
c0-station: $(STATION_C0_DIR)/$(STATION).gds

# =============================================================================
# Grade layouts and the release 1.1 checksums
# =============================================================================

# SHA-256 of the two DEFs of release 1.1, by path inside the build folder.
# They match a build of the release's own commit only.
RELEASE_1_1_CHECKSUMS := runs/r20_def_checksums.txt

.PHONY: g1125-layouts release-1.1-checksums

g1125-layouts:
	@test -z "$(GRADE)" || { echo "the grade's layouts are built from the A0 make"; exit 1; }
	@$(MAKE) --no-print-directory GRADE=g1125 BUILD=$(BUILD)/g1125 grade-layouts

release-1.1-checksums:
	@$(call compare_checksums,$(RELEASE_1_1_CHECKSUMS),$(BUILD),$(BUILD)/checks/release_1_1/checksums.rpt,release 1.1)

# =============================================================================
# Revision C0 from the A0 make
# =============================================================================

# C0 starts from the B0 layouts, which are built first. Every step runs even
# when one before it fails, and the target fails if any did.
C0_STEPS := signoff-c0-port signoff-c0-station own-checks-c0 handoff-c0 handoff-check-c0

.PHONY: revision-c0
revision-c0:
	@failed=""; start=$$(date +%s); \
	  $(MAKE) --no-print-directory a0-b0-layouts || failed="$$failed a0-b0-layouts"; \
	  for step in $(C0_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  echo "revision C0: $$(( ($$(date +%s) - start) / 60 )) min"; \
	  if [ -n "$$failed" ]; then echo "revision C0 steps failed:$$failed"; exit 1; fi; \
	  echo "revision C0 steps passed"

# =============================================================================
# Continuous integration
# =============================================================================

# C0's bench, mutants and coverage run beside A0's, on the patched copy.
.PHONY: ci-signoff-c0 ci-signoff-c0-port ci-signoff-c0-station
ci-signoff-c0: ci-signoff-c0-port ci-signoff-c0-station

ci-signoff-c0-port: c0-sources
	signoff run signoff/$(PORT)_c0.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci-$(PORT)-c0-bench

ci-signoff-c0-station: c0-sources
	signoff run signoff/$(STATION)_c0.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci-$(STATION)-c0-bench

# =============================================================================
# Picture
# =============================================================================

# The partition's placement with the patch's cones and new registers in red
# and the spares in blue
C0_PICTURE_PATCH := c0_eco_* *td_index* *side_write* *side_hold* *ta_cancel*

.PHONY: pictures-c0
pictures-c0: $(PORT_C0_DIR)/$(PORT).gds
	@mkdir -p $(BUILD)/pictures
	python3 flow/c0/patch_picture.py --def $(PORT_C0_DIR)/$(PORT).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --patch $(foreach pattern,$(C0_PICTURE_PATCH),'$(pattern)') --out $(BUILD)/pictures/$(PORT)_c0.png
