# =============================================================================
# write_bound.mk
# Simulator command line of the write-bound margin check
# =============================================================================

WRITE_BOUND_SIMULATOR := poppy

# The search moves the core period in 1 ps steps, so time runs at 1 fs. At
# 1 ps both half periods of an odd period round the same way, and 0.941 ns
# runs as 0.942 ns. The build is kept in the cache folder, so the bench is
# built by the first run and every later run reuses it.
# $(call write_bound_simulate,FILE_LIST,TOP,CACHE_DIR,THREADS)
write_bound_simulate = $(WRITE_BOUND_SIMULATOR) sim --threads $(4) --build-threads $(4) --timescale 1ns/1fs \
  --seed 1 --cache $(3) -f $(1) --top $(2)
