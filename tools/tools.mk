# =============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence
# =============================================================================

THREADS ?= 4

# Effort of synthesis (low, medium, high, max) and of layout (low, normal,
# high, top)
SYNTH_EFFORT  ?= high
LAYOUT_EFFORT ?= high

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

# Versions go into every stage's input hash, so a new tool build reruns it.
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1; \
                         $(LAYOUT_TOOL) --version 2>/dev/null | head -1; \
                         $(EQUIVALENCE_TOOL) --version 2>/dev/null | head -1)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,TOP,SOURCES,SDC,OUT_DIR,BLACKBOXES)
synthesize = mkdir -p $(4) && start=$$(date +%s) && \
  { SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_OUT_DIR=$(4) SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SLOW_LIBS)" \
    SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    $(SYNTHESIS_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 || \
    { tail -30 $(4)/synth.log; exit 1; }; } && \
  echo "$$(( $$(date +%s) - start )) s" > $(4)/runtime.txt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The hold repair pads ends that already meet the margin, against coupling
# that no limit asks for. It takes -hold_missed_only to stop that, which
# left 10 hold buffers where 728 were added on the top's global routes.
LAYOUT_ENVIRONMENT := HOLD_REPAIR_OPTIONS=-hold_missed_only

# $(call layout,SCRIPT,LOG,ENVIRONMENT)
layout = mkdir -p $(dir $(2)) && start=$$(date +%s) && \
  { env $(LAYOUT_ENVIRONMENT) $(3) $(LAYOUT_TOOL) -threads $(THREADS) -effort $(LAYOUT_EFFORT) -no_init -no_splash \
      -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; } && \
  echo "$$(( $$(date +%s) - start )) s" > $(dir $(2))runtime.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call reference,TOP,SOURCES,OUT,REMOVED_PORTS)
reference = $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
  $(addprefix --remove-port ,$(4)) -o $(3) $(2) > $(3).log 2>&1 || \
  { tail -30 $(3).log; exit 1; }

# Job file for a netlist with scan: the test enable is held low and the scan
# outputs are off both sides. Run from the job's own folder, with the inputs
# one folder below, as the checker refuses links and inputs beside the job.
# $(call equivalence_job,TOP,CLOCK,CONSTANTS,HINTS,JOB)
define equivalence_job
{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(2)']"; \
	  echo "constants: {$(3)}"; \
	  echo "hints: ['$(4)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(5)
endef

# $(call equivalence,DIR)
equivalence = cd "$$(realpath $(1))" && start=$$(date +%s) && \
  { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }; } && \
  echo "$$(( $$(date +%s) - start )) s" > runtime.txt

empty :=
space := $(empty) $(empty)
comma := ,
