# Extraction of the routed database

# Extract the routed wires in a session of their own
# Extraction rewrites the wires of the database in memory (net49182 went from 234 wire codes to 91), and
# a detailed route after it in the same session found 2,068,014 violations in its first round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Write the slow and fast corners
# The kit's extraction rules have one nominal corner, and the sign-off scales its capacitance by 1.12 at the
# slow corner and 0.88 at the fast corner, so the extracted values are scaled in the same way. Each
# adjust_rc scales the values as extracted, not as last adjusted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_4_routed_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/5_4_routed_fast.spef
