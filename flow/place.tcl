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

# Pull cells out of the notch
# Global placement can leave a few cells over the notch, where the die has no rows, and the detailed placer gives up on those that lie more than its search window away from a row.
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round(($::env(HME_NOTCH_X) - $::env(HME_CORE_MARGIN)) * $dbu)}]
set notch_y [expr {round(($::env(HME_NOTCH_Y) - $::env(HME_CORE_MARGIN)) * $dbu)}]
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
    continue
  }
  if {$x - $notch_x < $y - $notch_y} {
    $inst setLocation [expr {$notch_x - [$box getDX]}] $y
  } else {
    $inst setLocation $x [expr {$notch_y - [$box getDY]}]
  }
  incr pulled
}
puts "Placement: pulled $pulled cells out of the notch"

# Stitch the scan chains by location
source $::env(HME_ROOT)/flow/scan_stitch.tcl
