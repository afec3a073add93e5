# Scan flop replacement

# Replace flops before the power grid
# scan_replace crashes on IHP once the grid is built. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Count the scan flops
set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "Scan replacement: $scan_flops scan flops, $plain_flops plain flops left"
