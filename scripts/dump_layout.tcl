# Layout outline dump

# Usage: openroad -no_splash -exit scripts/dump_layout.tcl, with HME_PICTURE_DB and HME_PICTURE_BOXES set

read_db $::env(HME_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(HME_PICTURE_BOXES) w]

# Write the die outline
set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  puts $out [format "vertex %.2f %.2f" [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}

# Write every placed instance by kind
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match "*TAP*" [$master getType]]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $out
puts "dump_layout: $count instances written to $::env(HME_PICTURE_BOXES)"
