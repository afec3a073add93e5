# Endpoint slack on a database's wires

# Run through the flow's run target with SLACK_DB and SLACK_SDC naming the database in the results folder and
# SLACK_OUT the file to write. SLACK_SPEF_SLOW and SLACK_SPEF_FAST name extracted wires; without them the
# global routes are estimated. SLACK_ENDPOINTS names a file of endpoints to report; without it the 20 worst
# setup and the 20 worst hold endpoints are written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_DB) $::env(SLACK_SDC)
source $::env(HME_ROOT)/flow/wire_rc.tcl
set_propagated_clock [all_clocks]

# Read or estimate the wires
if {[info exists ::env(SLACK_SPEF_SLOW)]} {
  read_spef -corner slow $::env(SLACK_SPEF_SLOW)
  read_spef -corner fast $::env(SLACK_SPEF_FAST)
  set source extracted
} else {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  estimate_parasitics -global_routing
  set source global_routes
}

# Collect the endpoints: register and macro data inputs, and the outputs
set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints $pin
}
foreach port [all_outputs] {
  lappend endpoints $port
}

# Slack of one endpoint, or nothing
proc endpoint_slack {pin kind} {
  set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set out [open $::env(SLACK_OUT) w]
if {[info exists ::env(SLACK_ENDPOINTS)]} {
  set file [open $::env(SLACK_ENDPOINTS)]
  while {[gets $file line] >= 0} {
    lassign $line kind name
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set slack [expr {[llength $pin] ? [endpoint_slack $pin $kind] : ""}]
    puts $out [format "%s %s %s %s" $kind $name $source [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
  }
  close $file
} else {
  foreach kind {setup hold} {
    set ranked {}
    foreach pin $endpoints {
      set slack [endpoint_slack $pin $kind]
      if {$slack ne ""} {
        lappend ranked [list $slack [get_full_name $pin]]
      }
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
      lassign $entry slack name
      puts $out [format "%s %s %s %.3f" $kind $name $source $slack]
    }
  }
}
close $out
puts "Endpoint slack written to $::env(SLACK_OUT)"
