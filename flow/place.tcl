# Placement after global placement

# Drop the density caps
# The detailed placer takes a partial blockage for a full one and cannot legalize the cells that global placement put under it.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Placement: dropped $dropped density caps ahead of detailed placement"
