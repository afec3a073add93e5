# Extraction of the routed database

# Extract the routed wires in a session of their own
# Extraction rewrites the wires of the database in memory (net49182 went from 234 wire codes to 91), and
# a detailed route after it in the same session found 2,068,014 violations in its first round.
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ROUTE_EXTRACT_FROM)
load_design $from.odb $from.sdc

# Write the slow and fast corners
# The kit's extraction rules have one nominal corner, and the sign-off scales its capacitance by 1.12 at the
# slow corner and 0.88 at the fast corner, so the extracted values are scaled in the same way.
write_corner_spefs $::env(RESULTS_DIR)/$::env(ROUTE_EXTRACT_TO)
