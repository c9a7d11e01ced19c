# =============================================================================
# c1.mk
# Router and proof commands of the C1 stage
# =============================================================================

# The routing copy is routed in a session of its own. A join pin that the
# router finds no access to is named in this message, and the next nearest
# pin of its net is taken.
C1_ROUTER    := $(LAYOUT_TOOL) -threads $(THREADS) -effort $(LAYOUT_EFFORT) -no_init -no_splash -exit
C1_NO_ACCESS := No access point for (\S+)/(\S+) 

# Proof of the spare term, run in a folder that holds in/golden.v and
# in/candidate.v. Both are combinational cones, so the strict mode compares
# their outputs over every input. Exit 1 is a difference, and any other
# status but 0 is a proof that did not finish.
C1_PROVE         := $(EQUIVALENCE_TOOL) in/golden.v in/candidate.v --top c1_cone $(addprefix --lib ,$(TYPICAL_LIBS)) \
                    --mode strict --threads $(THREADS) --wall 600 --report report.json --log equivalence.log
C1_PROVE_DIFFERS := 1
