# Bad floorplan for the check's self-test

# Move one placed cell into the notch
read_db $::env(HME_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x 0
set notch_y 0
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  regexp {^export\s+HME_NOTCH_X\s*\??=\s*(\S+)} $line -> notch_x
  regexp {^export\s+HME_NOTCH_Y\s*\??=\s*(\S+)} $line -> notch_y
}
close $config
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {round(($notch_x + 100.0) * $dbu)}] [expr {round(($notch_y + 100.0) * $dbu)}]
    puts "Moved [$inst getName] to ([expr {$notch_x + 100.0}], [expr {$notch_y + 100.0}])"
    break
  }
}
write_db $::env(HME_BAD_DB)
