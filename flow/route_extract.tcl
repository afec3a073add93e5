# Extraction of the routed database

# Extract the routed wires in a session of their own
# Extraction rewrites the wires of the database in memory (net49182 went from 234 wire codes to 91), and
# a detailed route after it in the same session found 2,068,014 violations in its first round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The kit's extraction rules have one nominal corner, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
