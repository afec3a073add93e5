# Final views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Connect the cells that the tree and the repairs added
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb

# Remove the user routing obstructions before the DEF
# The flow's own step deletes every obstruction and stops on the notch's, which the
# database makes itself for the rectilinear die and will not let go (ODB-1111).
set block [ord::get_db_block]
set removed 0
set kept 0
foreach obstruction [$block getObstructions] {
  if { [$obstruction isSystemReserved] } {
    incr kept
  } else {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Final views: removed $removed routing obstructions, kept $kept that the notch owns"

# Write the layout and the netlist
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extract the wires
# 6_final.spef is the nominal view. The slow and fast views carry the sign-off's capacitance, 1.12 and
# 0.88 times the nominal, for the hold margin check and the ECO.
write_corner_spefs $::env(RESULTS_DIR)/6_final

# Report timing on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
