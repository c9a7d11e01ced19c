# =============================================================================
# handoff.mk
# Hand-off views of each revision and B0 own checks
# =============================================================================

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_MANIFEST := python3 flow/handoff/manifest.py

# The kit's extraction rules (rcx_patterns.rules) hold a single, nominal RC
# set, so each level has one SPEF, named for that corner, which serves every
# timing corner.
HANDOFF_RC_CORNER := nominal

# =============================================================================
# Files
# =============================================================================

# Files of each level and the partition's views
handoff_level_files = $(1).odb $(1).def $(1).gds $(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
  $(1)_$(HANDOFF_RC_CORNER).spef

HANDOFF_FILES := $(call handoff_level_files,$(PORT)) \
                 $(PORT).lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT)_$(corner).lib) \
                 $(call handoff_level_files,$(STATION))

# $(call handoff_level,FROM,TO,DESIGN)
handoff_level = cp $(foreach suffix,.odb .def .gds .v $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(1)/$(3)$(suffix)) $(2)/ && \
  cp $(1)/$(3).spef $(2)/$(3)_$(HANDOFF_RC_CORNER).spef

# The package is put together beside its folder and replaces it only once
# the manifest is written, so a failed copy never leaves a partial hand-off.
# $(call handoff,REVISION,FOLDER,PORT_FROM,VIEWS_FROM,STATION_FROM)
handoff = rm -rf $(2).new && mkdir -p $(2).new && start=$$(date +%s) && \
  $(call handoff_level,$(3),$(2).new,$(PORT)) && \
  cp $(4)/$(PORT).lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(PORT)_$(corner).lib) $(2).new/ && \
  $(call handoff_level,$(5),$(2).new,$(STATION)) && \
  $(HANDOFF_MANIFEST) write --revision $(1) --rc-corner $(HANDOFF_RC_CORNER) --dir $(2).new $(HANDOFF_FILES) && \
  rm -rf $(2) && mv $(2).new $(2) && \
  echo "hand-off $(1): $(2) in $$(( $$(date +%s) - start )) s"

# =============================================================================
# Revisions
# =============================================================================

$(HANDOFF_DIR)/a0/manifest.txt: $(PORT_DIR)/final/$(PORT).gds $(PORT_VIEWS) $(STATION_DIR)/final/$(STATION).gds \
    flow/handoff/manifest.py
	@$(call handoff,A0,$(@D),$(PORT_DIR)/final,$(PORT_DIR)/views,$(STATION_DIR)/final)

# B0 is reached through the phony targets of its stage, so its package is
# copied again on every call.
.PHONY: handoff handoff-a0 handoff-b0 handoff-check
handoff-a0: $(HANDOFF_DIR)/a0/manifest.txt

handoff-b0: b0 b0-station
	@$(call handoff,B0,$(HANDOFF_DIR)/b0,$(PORT_DIR)/b0,$(PORT_DIR)/b0_views,$(STATION_DIR)/b0)

handoff: handoff-a0 handoff-b0

# Every package against its manifest
handoff-check:
	$(HANDOFF_MANIFEST) check $(HANDOFF_DIR)/a0
	$(HANDOFF_MANIFEST) check $(HANDOFF_DIR)/b0

# =============================================================================
# Own checks of B0
# =============================================================================

# A revision named on the command line reaches the environment of every
# recipe, the layout stages among them. The B0 stages are therefore brought
# up to date in a run without it, so that an A0 stage rebuilt on the way
# never reads the B0 constraints.
.PHONY: own-checks-b0
own-checks-b0:
	@$(MAKE) --no-print-directory b0 b0-station
	@$(MAKE) --no-print-directory own-checks REVISION=B0
