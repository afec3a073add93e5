# Hold buffer share check

# Usage: openroad -no_splash -exit scripts/check_hold_share.tcl, with HME_CHECK_DB naming the database.
# With HME_PLANT_DB set as well, the script writes a copy with a chain of delay cells past the limit.

set failures 0
set checks 0

# Record one result
proc expect {condition message} {
  global failures checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Hold buffers may take at most this share of cell area, in both revisions
set limit_pct 10.0

# Read the hold buffer definition, which the ECO change check also uses
source [file join [file dirname [info script]] hold_buffers.tcl]
set delay_cell sg13g2_dlygate4sd3_1

# Read the database
if {![info exists ::env(HME_CHECK_DB)] || ![file readable $::env(HME_CHECK_DB)]} {
  puts "FAIL: no database to check (set HME_CHECK_DB)"
  puts "HOLD SHARE FAIL: no database"
  exit 1
}
puts "Checking $::env(HME_CHECK_DB)"
if {[catch {read_db $::env(HME_CHECK_DB)} message]} {
  puts "FAIL: the database cannot be read: $message"
  puts "HOLD SHARE FAIL: no database"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: the database holds no block"
  puts "HOLD SHARE FAIL: no block"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Plant a chain of delay cells in a copy
# Enough cells are inserted behind one input port to pass the limit by a point. insert_buffer
# needs -buffer_name and -net_name, and it makes the names unique by a number, as hold repair does.
if {[info exists ::env(HME_PLANT_DB)]} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  set figures [measure_hold_buffers $block]
  set master [[ord::get_db] findMaster $delay_cell]
  set cell_size [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set share [expr {($limit_pct + 1.0) / 100.0}]
  set needed [expr {int(ceil(($share * [dict get $figures cell_area] - [dict get $figures hold_area]) / ((1.0 - $share) * $cell_size)))}]
  set net ""
  foreach term [$block getBTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && ![string match *clk* [$term getName]]
        && ![string match *rst* [$term getName]] && [llength [[$term getNet] getITerms]] > 0} {
      set net [[$term getNet] getName]
      break
    }
  }
  puts "inserting $needed $delay_cell behind $net"
  for {set index 0} {$index < $needed} {incr index} {
    set buffer [insert_buffer -buffer_cell $delay_cell -net $net -buffer_name hold -net_name hold_net]
    set inst [$block findInst [get_full_name $buffer]]
    set net [[[$inst findITerm X] getNet] getName]
  }
  puts "last delay cell [$inst getName] drives $net"
  write_db $::env(HME_PLANT_DB)
  puts "wrote $::env(HME_PLANT_DB)"
  exit 0
}

puts "Cells"
set figures [measure_hold_buffers $block]
dict with figures {}
puts [format "  %d cells of %.0f um2, without macros, fill and taps" $cells $cell_area]
puts [format "  %d hold buffers of %.0f um2 (%s)" $hold $hold_area [expr {$hold > 0 ? $by_master : "none"}]]
puts [format "  %d other delay cells of %.0f um2, not named as hold buffers and not counted" $other_delay $other_delay_area]
if {$hold == 0} {
  puts "  no instance is named hold<N>, so the database holds no buffer from hold repair"
}
expect {$cells > 0} "the database has standard cells ($cells)"
expect {[llength $odd] == 0} "every instance named hold<N> is a delay cell or buffer ([llength $odd] not: [lrange $odd 0 2])"

puts "Share"
set share_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
expect {$cell_area > 0 && $share_pct <= $limit_pct} \
  [format "hold buffers are %.2f%% of cell area, at most %.1f%%" $share_pct $limit_pct]

if {$failures > 0} {
  puts "HOLD SHARE FAIL: $failures of $checks checks failed"
  exit 1
}
puts "HOLD SHARE PASS: $checks checks"
