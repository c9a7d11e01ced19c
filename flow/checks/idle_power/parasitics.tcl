# =============================================================================
# parasitics.tcl
# Extracted parasitics of a routed database
# =============================================================================

source flow/common/settings.tcl

read_views typical
read_db $::env(POWER_DB)

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(POWER_SPEF)
