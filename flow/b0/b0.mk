# =============================================================================
# b0.mk
# B0 repair, views, equivalence and sign-off of both levels
# =============================================================================

# B0 starts from the routed A0 database of each level and keeps its clock
# tree, registers, macros, pins and outline. The constraints are the A0
# files read at REVISION=B0.

include tools/b0.mk

B0_SCRIPTS := flow/b0/eco.tcl flow/b0/b0.tcl

# =============================================================================
# Partition
# =============================================================================

PORT_B0_DIR       := $(PORT_DIR)/b0
PORT_B0_VIEWS_DIR := $(PORT_DIR)/b0_views
PORT_B0_ENV       := $(PORT_ENV) REVISION=B0 $(B0_LAYOUT_ENVIRONMENT)

$(PORT_B0_DIR)/inputs.sha: $(PORT_DIR)/final/$(PORT).gds FORCE
	$(call update_stamp,$@,$(PORT_DIR)/final/$(PORT).odb $(PORT_DIR)/final/$(PORT).spef $(PORT_SDC) $(PORT_COMMON) $(B0_SCRIPTS) flow/common/gds_merge.py,$(LAYOUT_SETTINGS) $(B0_LAYOUT_ENVIRONMENT))

$(PORT_B0_DIR)/$(PORT).gds: $(PORT_B0_DIR)/inputs.sha
	@echo "B0 repair $(PORT)"
	@$(call layout,flow/b0/eco.tcl,$(PORT_B0_DIR)/round1.log,$(PORT_B0_ENV) B0_ROUND=1)
	@$(call layout,flow/b0/eco.tcl,$(PORT_B0_DIR)/round2.log,$(PORT_B0_ENV) B0_ROUND=2)
	@cat $(PORT_B0_DIR)/reports/changes.rpt $(PORT_B0_DIR)/reports/setup_modes.rpt $(PORT_B0_DIR)/reports/hold.rpt
	@$(call stream_gds,$(PORT),$(PORT_B0_DIR)/$(PORT).def,$@,)

# Each corner's view is written in a session of its own.
PORT_B0_VIEWS := $(PORT_B0_VIEWS_DIR)/$(PORT).lef $(PORT_B0_VIEWS_DIR)/$(PORT).gds \
                 $(foreach corner,slow typical fast,$(PORT_B0_VIEWS_DIR)/$(PORT)_$(corner).lib)

$(PORT_B0_VIEWS_DIR)/inputs.sha: $(PORT_B0_DIR)/$(PORT).gds FORCE
	$(call update_stamp,$@,$< $(PORT_B0_DIR)/$(PORT).odb $(PORT_B0_DIR)/$(PORT).spef $(PORT_SDC) $(PORT_COMMON) flow/b0/views.tcl,$(LAYOUT_SETTINGS))

$(PORT_B0_VIEWS) &: $(PORT_B0_VIEWS_DIR)/inputs.sha
	@echo "B0 views $(PORT)"
	@$(foreach corner,slow typical fast,$(call layout,flow/b0/views.tcl,$(PORT_B0_VIEWS_DIR)/views_$(corner).log,$(PORT_B0_ENV) VIEW_CORNER=$(corner)) && ) true
	@cp $(PORT_B0_DIR)/$(PORT).gds $(PORT_B0_VIEWS_DIR)/$(PORT).gds

# =============================================================================
# Top
# =============================================================================

STATION_B0_DIR        := $(STATION_DIR)/b0
STATION_B0_PORT_VIEWS := $(PORT_B0_VIEWS_DIR)/$(PORT).lef $(PORT_B0_VIEWS_DIR)/$(PORT).gds
STATION_B0_ENV        := DESIGN=$(STATION) BUILD_DIR=$(STATION_DIR) SDC_FILE=$(STATION_SDC) \
                         NETLIST=$(STATION_NETLIST) REVISION=B0 $(B0_STATION_LAYOUT_ENVIRONMENT) \
                         MACRO_LEFS="$(MACRO_LEFS) $(PORT_B0_VIEWS_DIR)/$(PORT).lef" \
                         SLOW_LIBS="$(SLOW_LIBS) $(PORT_B0_VIEWS_DIR)/$(PORT)_slow.lib" \
                         FAST_LIBS="$(FAST_LIBS) $(PORT_B0_VIEWS_DIR)/$(PORT)_fast.lib" \
                         TYPICAL_LIBS="$(TYPICAL_LIBS) $(PORT_B0_VIEWS_DIR)/$(PORT)_typical.lib"

$(STATION_B0_DIR)/inputs.sha: $(STATION_DIR)/final/$(STATION).gds $(PORT_B0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_DIR)/final/$(STATION).odb $(STATION_DIR)/final/$(STATION).spef $(PORT_B0_VIEWS) $(STATION_SDC) $(STATION_COMMON) $(B0_SCRIPTS) flow/common/gds_merge.py,$(PORT_SETTINGS) $(B0_STATION_LAYOUT_ENVIRONMENT))

$(STATION_B0_DIR)/$(STATION).gds: $(STATION_B0_DIR)/inputs.sha
	@echo "B0 repair $(STATION)"
	@$(call layout,flow/b0/eco.tcl,$(STATION_B0_DIR)/round1.log,$(STATION_B0_ENV) B0_ROUND=1)
	@$(call layout,flow/b0/eco.tcl,$(STATION_B0_DIR)/round2.log,$(STATION_B0_ENV) B0_ROUND=2)
	@cat $(STATION_B0_DIR)/reports/changes.rpt $(STATION_B0_DIR)/reports/setup_modes.rpt $(STATION_B0_DIR)/reports/hold.rpt
	@$(call stream_gds,$(STATION),$(STATION_B0_DIR)/$(STATION).def,$@,$(STATION_B0_PORT_VIEWS))

# The station's views are written from its B0 database, with the B0
# partition's views of each corner inside.
STATION_B0_VIEWS_DIR := $(STATION_DIR)/b0_views
STATION_B0_VIEWS     := $(call station_view_files,b0_views)

$(STATION_B0_VIEWS_DIR)/inputs.sha: $(STATION_B0_DIR)/$(STATION).gds $(PORT_B0_VIEWS) FORCE
	$(call update_stamp,$@,$(STATION_B0_DIR)/$(STATION).odb $(STATION_B0_DIR)/$(STATION).spef $(filter-out %.gds,$(PORT_B0_VIEWS)) \
	  $(STATION_SDC) $(STATION_COMMON) flow/acs_station/views.tcl,$(PORT_SETTINGS))

$(STATION_B0_VIEWS) &: $(STATION_B0_VIEWS_DIR)/inputs.sha
	@echo "B0 views $(STATION)"
	@$(call station_views,b0,b0_views,$(STATION_B0_ENV))

.PHONY: views-station-b0
views-station-b0: $(STATION_B0_VIEWS)

# =============================================================================
# Equivalence
# =============================================================================

# Each level's B0 netlist is proved against its RTL and against its A0
# netlist, with scan_enable held low and the scan outputs off both sides.
# The top's partitions are boxes on both sides, whose ports the reference
# takes from the partition's RTL.
# $(call b0_prove,DIR,TOP,GOLDEN_SOURCES,NETLIST,BOXES,CLOCKS,STAGES)
define b0_prove
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(4) $(1)/in/net.v
	@$(if $(7),cp -r $(7) $(1)/in/stages,true)
	@$(call b0_reference,$(2),$(3),$(1)/in/ref.v,scan_out,$(5))
	@$(call b0_equivalence_job,$(2),$(6),scan_enable: 0,$(if $(7),in/stages),$(1)/job.yaml)
	@$(call equivalence,$(1))
	@tail -1 $(1)/run.log | tee $(1)/result.txt
endef

PORT_B0_EQ_DIR    := $(PORT_DIR)/b0_equivalence
STATION_B0_EQ_DIR := $(STATION_DIR)/b0_equivalence

$(PORT_B0_EQ_DIR)/inputs.sha: $(PORT_B0_DIR)/$(PORT).gds FORCE
	$(call update_stamp,$@,$(PORT_B0_DIR)/$(PORT)_equivalence.v $(PORT_B0_DIR)/$(PORT)_a0.v $(PORT_RTL_COPY) tools/tools.mk tools/b0.mk flow/b0/b0.mk,$(LAYOUT_SETTINGS))

$(PORT_B0_EQ_DIR)/result.txt: $(PORT_B0_EQ_DIR)/inputs.sha
	@echo "B0 equivalence $(PORT), RTL and A0"
	$(call b0_prove,$(PORT_B0_EQ_DIR)/rtl,$(PORT),$(PORT_RTL_COPY),$(PORT_B0_DIR)/$(PORT)_equivalence.v,,clk,$(PORT_DIR)/synth/stages)
	$(call b0_prove,$(PORT_B0_EQ_DIR)/a0,$(PORT),$(PORT_B0_DIR)/$(PORT)_a0.v,$(PORT_B0_DIR)/$(PORT)_equivalence.v,,clk,)
	@cat $(PORT_B0_EQ_DIR)/rtl/result.txt $(PORT_B0_EQ_DIR)/a0/result.txt > $@

$(STATION_B0_EQ_DIR)/inputs.sha: $(STATION_B0_DIR)/$(STATION).gds FORCE
	$(call update_stamp,$@,$(STATION_B0_DIR)/$(STATION)_equivalence.v $(STATION_B0_DIR)/$(STATION)_a0.v $(STATION_RTL) tools/tools.mk tools/b0.mk flow/b0/b0.mk,$(PORT_SETTINGS))

$(STATION_B0_EQ_DIR)/result.txt: $(STATION_B0_EQ_DIR)/inputs.sha
	@echo "B0 equivalence $(STATION), RTL and A0"
	$(call b0_prove,$(STATION_B0_EQ_DIR)/rtl,$(STATION),$(STATION_RTL),$(STATION_B0_DIR)/$(STATION)_equivalence.v,$(PORT),clk apb_pclk,$(STATION_DIR)/synth/stages)
	$(call b0_prove,$(STATION_B0_EQ_DIR)/a0,$(STATION),$(STATION_B0_DIR)/$(STATION)_a0.v rtl/$(PORT).sv,$(STATION_B0_DIR)/$(STATION)_equivalence.v,$(PORT),clk apb_pclk,)
	@cat $(STATION_B0_EQ_DIR)/rtl/result.txt $(STATION_B0_EQ_DIR)/a0/result.txt > $@

# =============================================================================
# Sign-off
# =============================================================================

# The configurations name their files under the variable build, so that a
# run judges the layouts of this make's build folder.
signoff-b0-port: b0
	signoff run signoff/$(PORT)_b0.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PORT)_b0

signoff-b0-station: b0-station
	signoff run signoff/$(STATION)_b0.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(STATION)_b0

# =============================================================================
# Targets
# =============================================================================

.PHONY: b0 b0-station equivalence-b0 signoff-b0-port signoff-b0-station
b0:             $(PORT_B0_DIR)/$(PORT).gds $(PORT_B0_VIEWS)
b0-station:     $(STATION_B0_DIR)/$(STATION).gds
equivalence-b0: $(PORT_B0_EQ_DIR)/result.txt $(STATION_B0_EQ_DIR)/result.txt
