# =============================================================================
# b0.mk
# Layout options and equivalence command lines of B0
# =============================================================================

# Repair options of the B0 stage. Setup repair rebuilds no logic cones,
# which the frozen logic forbids, and neither repair moves the cells that
# it leaves unchanged or places a crowded die again.
B0_LAYOUT_ENVIRONMENT := B0_HOLD_OPTIONS="-skip_placing_again" \
                         B0_SETUP_OPTIONS="-skip_remap -skip_cell_moves -skip_placing_again"

# The top keeps 15 ps of setup in hand, the later margin of the two given to
# the repair. Sign-off read the B0 top's path from scan_in[4] into port 0's
# timing view 9.5 ps worse than the flow (r30).
B0_STATION_LAYOUT_ENVIRONMENT := B0_HOLD_OPTIONS="-skip_placing_again" \
                                 B0_SETUP_OPTIONS="-skip_remap -skip_cell_moves -skip_placing_again -setup_margin 15"

# Reference with black boxes, for a top whose partitions are hardened, or
# for a gate netlist as the golden side.
# $(call b0_reference,TOP,SOURCES,OUT,REMOVED_PORTS,BLACKBOXES)
b0_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(4)) -o $(3) $(2) > $(3).log 2>&1 || \
  { tail -30 $(3).log; exit 1; }

# The job of tools.mk for one or more clocks. With several clocks the
# checker's control rule is off, so glitches and crossings stay unproved
# here and are left to the crossing checks of sign-off. A golden side from
# a netlist has no synthesis stages, so its job has no hints.
# $(call b0_equivalence_job,TOP,CLOCKS,CONSTANTS,HINTS,JOB)
b0_equivalence_job = $(call equivalence_job,$(1),$(subst $(space),'$(comma) ',$(strip $(2))),$(3),$(or $(4),none),$(5)) && \
  $(if $(word 2,$(2)),echo "control_rule: off" >> $(5),true) && \
  $(if $(4),true,sed -i '/^hints:/d' $(5))
