# Rerouting of the last router violations

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(HME_ROOT)/flow/reroute.tcl

# Mirror every cell whose own pins short
# A Metal2 short between the output and an input of one sg13g2_a22oi_1 stayed through eleven rounds and a
# rerouting trial. Mirroring the cell in its row moves its pins without moving the cell, and all of its
# nets are then routed again.
set mirror {R0 MY MY R0 MX R180 R180 MX}
set mirrored {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  set nets {}
  foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string match net:* $source]} {
      lappend nets [$block findNet [string range $source 4 end]]
    }
  }
  if {[llength $nets] != 2 || "NULL" in $nets} {
    continue
  }
  lassign $nets first second
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {[$inst isFixed] || [dict exists $mirrored [$inst getName]]} {
      continue
    }
    foreach other [$second getITerms] {
      if {[$other getInst] eq $inst} {
        $inst setOrient [dict get $mirror [$inst getOrient]]
        dict set mirrored [$inst getName] $inst
        break
      }
    }
  }
}
close $report
foreach inst [dict values $mirrored] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Route clean: mirrored [dict size $mirrored] cells whose own pins short: [dict keys $mirrored]"

# Route the nets in the router's last violations again
# Every other net keeps its wires, so the timing of the routed database stands.
set removed [remove_violating_wires $block $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "Route clean: $removed more nets rerouted for their router violations"
route_open_nets $block 5_5_clean $::env(REPAIR_ROUTE_END_ITERATION)

write_db $::env(RESULTS_DIR)/5_5_clean.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_clean.sdc
