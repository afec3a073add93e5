# Cell density in bins

# Write the cell area share of every 50 um bin, fill cells left out
read_db $::env(HME_DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 50.0
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int([$box xMin] / $dbu / $bin)}] [expr {int([$box yMin] / $dbu / $bin)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set out [open $::env(HME_DENSITY_OUT) w]
foreach key [lsort [array names area]] {
  puts $out "$key [format %.3f [expr {$area($key) / ($bin * $bin)}]]"
}
close $out
puts "Density bins: wrote [array size area] bins to $::env(HME_DENSITY_OUT)"
