# ==========================================================================
# eco_extract.tcl
# Parasitics of the late change's routed database
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ECO_DB)

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
