# Extract a routed database in a session of its own, for a later round of the ECO
# Extraction drops the router's patches from the database in memory, so the ECO extracts a copy
# that it has written, here, and goes on with its own database intact.
source flow/setup.tcl
read_views
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
