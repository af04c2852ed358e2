# Parasitics of a routed bpu database

set input $::env(EXTRACT_DB)
source flow/setup.tcl

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
file delete $::env(DESIGN).totCap
