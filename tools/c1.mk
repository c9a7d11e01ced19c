# =============================================================================
# c1.mk
# Router command of the C1 routing copy
# =============================================================================

# The routing copy is routed in a session of its own. A join pin that the
# router finds no access to is named in this message, and the next nearest
# pin of its net is taken.
C1_ROUTER    := $(LAYOUT_TOOL) -threads $(THREADS) -effort $(LAYOUT_EFFORT) -no_init -no_splash -exit
C1_NO_ACCESS := No access point for (\S+)/(\S+) 
