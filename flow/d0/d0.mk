# =============================================================================
# d0.mk
# D0 sources, layouts, sign-off, checks and hand-off
# =============================================================================

# D0 is a new layout of the C1 design with clock gates on idle register
# groups. Its copy of the sources is rtl/, model/ and tb/ with eco/c0.patch,
# eco/c0_throttle.patch, eco/c1.patch and eco/d0.patch applied, in a folder
# of its own. Its layouts
# are built like a speed grade's, by this make called with GRADE=d0, which
# moves every stage into $(BUILD)/d0 and reads flow/d0/LEVEL/ for its own
# steps.

D0_PATCHES        := eco/c0.patch eco/c0_throttle.patch eco/c1.patch eco/d0.patch
D0_SOURCE_DIR     := build/d0/src
D0_STATION_DESIGN := designs/$(STATION)_d0.json
D0_PORT_DESIGN    := designs/$(PORT)_d0.json
ACTIVITY_SOURCES_d0 := $(D0_SOURCE_DIR)/patch.log
D0_BUILD          := $(BUILD)/d0
include tools/d0.mk
D0_MAKE           := $(MAKE) --no-print-directory GRADE=d0 BUILD=$(D0_BUILD) D0_OPT_CONFIG="$(D0_OPT_CONFIG)"

# =============================================================================
# Sources
# =============================================================================

$(D0_SOURCE_DIR)/inputs.sha: FORCE
	$(call update_stamp,$@,$(C0_SOURCES) $(D0_PATCHES),)

$(D0_SOURCE_DIR)/patch.log: $(D0_SOURCE_DIR)/inputs.sha
	@rm -rf $(D0_SOURCE_DIR)/rtl $(D0_SOURCE_DIR)/model $(D0_SOURCE_DIR)/tb
	@cp -r rtl model tb $(D0_SOURCE_DIR)/
	@for patch in $(D0_PATCHES); do \
	  echo "$$patch:"; patch -p1 --no-backup-if-mismatch -d $(D0_SOURCE_DIR) < $$patch || exit 1; \
	done > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@echo "D0 sources: $$(grep -c '^patching file' $@) file patches in $(D0_SOURCE_DIR)"

.PHONY: d0-sources
d0-sources: $(D0_SOURCE_DIR)/patch.log

# =============================================================================
# Layouts, sign-off and hand-off
# =============================================================================

.PHONY: d0 signoff-d0-port signoff-d0-station own-checks-d0 floorplan-check-d0 handoff-d0 handoff-check-d0

# The top reads the partition's views, so the levels are built in turn.
d0: d0-sources
	@$(D0_MAKE) final
	@$(D0_MAKE) final-station

signoff-d0-port: d0-sources
	@$(D0_MAKE) signoff-grade-port

signoff-d0-station: d0-sources
	@$(D0_MAKE) signoff-grade-station

own-checks-d0: d0-sources
	@$(D0_MAKE) own-checks

# The placed levels against the floorplan and scan targets, clock gates
# included
floorplan-check-d0: d0-sources
	@$(D0_MAKE) floorplan-check floorplan-check-station

handoff-d0: d0-sources
	@$(D0_MAKE) handoff-grade

handoff-check-d0:
	@$(D0_MAKE) handoff-check-grade

# =============================================================================
# Release 1.3 checksums
# =============================================================================

# SHA-256 of the C1 top's DEF of release 1.3, by path inside the build
# folder. It matches a build of the release's own commit only.
RELEASE_1_3_CHECKSUMS := runs/r25_def_checksums.txt

.PHONY: release-1.3-checksums
release-1.3-checksums:
	@$(call compare_checksums,$(RELEASE_1_3_CHECKSUMS),$(BUILD),$(BUILD)/checks/release_1_3/checksums.rpt,release 1.3)

# =============================================================================
# Revision D0 from the A0 make
# =============================================================================

# D0 is laid out anew from the D0 copy, which is patched on top of C1's.
# The C1 layouts, which the pin check compares with, are built first. Both
# levels are then signed off, checked and handed off. Every step runs even
# when one before it fails, and the target fails if any did.
D0_STEPS := d0 signoff-d0-port signoff-d0-station own-checks-d0 floorplan-check-d0 d0-pins \
            handoff-d0 handoff-check-d0

.PHONY: revision-d0
revision-d0:
	@failed=""; start=$$(date +%s); \
	  $(MAKE) --no-print-directory c1-sources d0-sources || failed="$$failed sources"; \
	  $(MAKE) --no-print-directory a0-b0-layouts || failed="$$failed a0-b0-layouts"; \
	  $(MAKE) --no-print-directory c0 c0-station c1-station || failed="$$failed c0-c1-layouts"; \
	  for step in $(D0_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  echo "revision D0: $$(( ($$(date +%s) - start) / 60 )) min"; \
	  if [ -n "$$failed" ]; then echo "revision D0 steps failed:$$failed"; exit 1; fi; \
	  echo "revision D0 steps passed"

# =============================================================================
# Continuous integration
# =============================================================================

# D0's bench, mutants and coverage run beside the others.
.PHONY: ci-signoff-d0
ci-signoff-d0: d0-sources
	signoff run signoff/$(STATION)_d0.toml --only lock,design,bench,mutants,coverage -j 6 \
	  --out $(BUILD)/signoff/ci-$(STATION)-d0-bench
