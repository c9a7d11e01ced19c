# =============================================================================
# grade.mk
# Speed grades: layouts, sign-off, own checks and hand-off of a grade
# =============================================================================

# A grade is built by this make called with GRADE=NAME, which moves every
# stage into $(BUILD)/NAME and reads the grade's design files, constraints
# figures and flow folder. The target named after the grade does all of it
# from the A0 make, one step after another:
#
#   make g1125 [SIGNOFF_FLAGS=--release]
#
# Both levels of the grade go to GDS and through the sign-off command, the
# own checks run at the grade's period and the hand-off package is built.

GRADES := g1125

# =============================================================================
# A0 and B0 layouts, and the DEF checksums of the releases
# =============================================================================

# The checksum lists hold the DEFs of a release and match only a build of
# its own commit (README, Section 7), so no revision target compares them.
# SHA-256 of the four DEFs of release 1.0, by path inside the build folder
RELEASE_1_0_CHECKSUMS := runs/r18_def_checksums.txt
RELEASE_1_0_DEFS      := $(PORT_DIR)/final/$(PORT).def $(STATION_DIR)/final/$(STATION).def \
                         $(PORT_DIR)/b0/$(PORT).def $(STATION_DIR)/b0/$(STATION).def

# $(call compare_checksums,LIST,BUILD_FOLDER,REPORT[,NAME])
compare_checksums = mkdir -p $(dir $(3)) && \
  { ( cd $(2) && sha256sum --strict -c $(abspath $(1)) ) > $(3) 2>&1 || \
    { cat $(3); echo "FAIL $(or $(4),release 1.0) layouts: a DEF differs from $(1)"; exit 1; }; } && \
  cat $(3) && [ $$(grep -c ': OK$$' $(3)) -eq $$(grep -c . $(1)) ] && \
  echo "PASS $(or $(4),release 1.0) layouts: $$(grep -c . $(1)) DEFs match $(1)"

.PHONY: a0-b0-layouts release-1.0-checksums release-1.0-checksums-rejects

# A0 first, then B0, whose start is the A0 layout of each level.
a0-b0-layouts:
	@test -z "$(GRADE)" || { echo "the A0 and B0 layouts are built without GRADE"; exit 1; }
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory final-station b0
	@$(MAKE) --no-print-directory b0-station

release-1.0-checksums:
	@$(call compare_checksums,$(RELEASE_1_0_CHECKSUMS),$(BUILD),$(BUILD)/checks/release_1_0/checksums.rpt)

# A list in which one checksum is wrong must fail the comparison.
RELEASE_1_0_BAD := tests/cases/release/wrong_def_checksums.txt

release-1.0-checksums-rejects:
	@if ( $(call compare_checksums,$(RELEASE_1_0_BAD),$(BUILD),$(BUILD)/checks/release_1_0/rejects.rpt) ) > /dev/null 2>&1; then \
	  echo "FAIL release-1.0-checksums-rejects: the comparison passed $(RELEASE_1_0_BAD)"; exit 1; \
	fi
	@grep -q 'acs_station/final/acs_station.def: FAILED' $(BUILD)/checks/release_1_0/rejects.rpt
	@echo "PASS release-1.0-checksums-rejects: $(RELEASE_1_0_BAD) fails on the top's A0 DEF"

# =============================================================================
# Steps of a grade (with GRADE set)
# =============================================================================

GRADE_SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: grade-layouts signoff-grade-port signoff-grade-station handoff-grade handoff-check-grade

grade-layouts: final final-station

signoff-grade-port: final
	@test -n "$(GRADE)" || { echo "signoff-grade-port needs GRADE"; exit 1; }
	signoff run signoff/$(PORT)_$(GRADE).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT)/$(PORT)_$(GRADE)

signoff-grade-station: final-station
	@test -n "$(GRADE)" || { echo "signoff-grade-station needs GRADE"; exit 1; }
	signoff run signoff/$(STATION)_$(GRADE).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT)/$(STATION)_$(GRADE)

handoff-grade: final final-station views-station
	@test -n "$(GRADE)" || { echo "handoff-grade needs GRADE"; exit 1; }
	@$(call handoff,$(GRADE),$(HANDOFF_DIR)/$(GRADE),$(PORT_DIR)/final,$(PORT_DIR)/views,$(STATION_DIR)/final,$(STATION_DIR)/views)

handoff-check-grade:
	@$(call handoff_check,$(HANDOFF_DIR)/$(GRADE))

# =============================================================================
# A grade from the A0 make
# =============================================================================

GRADE_STEPS := signoff-grade-port signoff-grade-station own-checks handoff-grade handoff-check-grade

# Every step runs even when one before it fails, and the target fails if
# any did.
.PHONY: $(GRADES)
$(GRADES):
	@failed=""; start=$$(date +%s); \
	  for step in $(GRADE_STEPS); do \
	    $(MAKE) --no-print-directory GRADE=$@ BUILD=$(BUILD)/$@ $$step || failed="$$failed $$step"; \
	  done; \
	  echo "grade $@: $$(( ($$(date +%s) - start) / 60 )) min"; \
	  if [ -n "$$failed" ]; then echo "grade $@ steps failed:$$failed"; exit 1; fi; \
	  echo "grade $@ steps passed"
