# First ECO round: slews, setup and the hold program

# Repair slews
# The margin allows for the wires of the changed nets, which are estimated until they are routed again.
# Nets over the fanout limit only through antenna diodes are repaired too. Held on flow_s5a, to keep their
# new buffers' wires from detouring, they kept 126 pins over 0.8 ns; the changed nets now take their
# global routes with every other net (flow/reroute.tcl), which keeps them near their length.
repair_design -slew_margin $::env(HME_ECO_SLEW_MARGIN) -verbose

# Buffer the outputs that the slew repair passed over, then repair their new nets
# The limit is the ECO's 0.8 ns transition, as in its constraints, with the same margin. On the final
# database of flow_e1 this took 168 pins over the limit to 11 with 80 buffers.
source $::env(HME_ROOT)/flow/slew_buffers.tcl
set slew_limit [expr {0.8 * (1.0 - $::env(HME_ECO_SLEW_MARGIN) / 100.0)}]
set slew_buffers [buffer_slow_outputs $block $slew_limit sg13g2_buf_4]
puts "ECO: [llength $slew_buffers] buffers on outputs over [format %.2f $slew_limit] ns that the slew repair passed over"
set load_buffers [buffer_slow_loads $block $slew_limit sg13g2_buf_4 eco_load]
puts "ECO: [llength $load_buffers] buffers among loads over [format %.2f $slew_limit] ns on nets whose drivers are within it"
repair_design -slew_margin $::env(HME_ECO_SLEW_MARGIN) -verbose
report_figures "after the slew repair"

# Win back the setup that the slew repair cost
# Its buffers took 18 ps from the worst setup path of flow_s4, and the ECO may leave setup no worse than the
# base's. Only the worst path is repaired, since the base's own setup misses are not the ECO's to close.
# Pin swaps, clones and removed buffers are left out, because the ECO may only resize and add buffers.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
report_figures "after the setup repair"

# Find the cells of each size family
# A buffer's family also holds the delay cells, so that a buffer on a short path can become one.
proc size_families {dont_use} {
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master getType] ne "CORE" || [$master isSequential] || $name in $dont_use} continue
      if {![regexp {^(.*)_([0-9]+)$} $name -> stem drive]} continue
      if {[string match sg13g2_dlygate* $stem]} {
        set stem sg13g2_buf
        set drive 0
      }
      dict lappend families $stem [list $name $drive]
    }
  }
  return $families
}

# List the slower variants of each cell
# A variant is slower when it has a lower drive, and every delay cell is slower than any buffer.
proc slower_variants {families} {
  set variants {}
  dict for {stem members} $families {
    foreach member $members {
      lassign $member name drive
      set slower {}
      foreach other [lsort -integer -decreasing -index 1 $members] {
        if {[lindex $other 1] < $drive} {
          lappend slower [lindex $other 0]
        }
      }
      dict set variants $name $slower
    }
  }
  return $variants
}

proc net_slew {pin} {
  set worst 0.0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set worst [expr {max($worst, [get_property $other slew_max])}]
  }
  return $worst
}

proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc setup_slack {pin} {
  return [get_property $pin slack_max]
}

# Find the short paths at each hold corner
# A segment is a gate's output net (pin:) or the arc into an endpoint (end:). Three paths per endpoint
# are kept, so that a delay on the worst one does not leave the next one short.
proc short_paths {corners target} {
  set paths {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $target \
                   -group_path_count 1000000 -endpoint_path_count 3 -unique_paths_to_endpoint] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set segments [list end:$endpoint]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || ![$pin is_driver]} continue
        lappend segments pin:[get_full_name $pin]
      }
      lappend paths [list $corner $endpoint [expr {$target - [get_property $end slack]}] [lsort -unique $segments]]
    }
  }
  return $paths
}

# Measure a gate's delay on the worst path through its output
proc stage_delay {pin corner min_max} {
  set name [get_full_name $pin]
  set ends [find_timing_paths -through $pin -path_delay $min_max -corner $corner]
  if {[llength $ends] == 0} {
    return ""
  }
  set previous ""
  foreach point [get_property [lindex $ends 0] points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [expr {$previous eq "" ? "" : $arrival - $previous}]
    }
    set previous $arrival
  }
  return ""
}

# Measure the delay that each slower variant adds to a gate
# Only variants that keep the gate's own setup bound and the slew limit are listed, in rising order.
proc variant_delays {pin variants bound slew_limit} {
  set inst_name [get_full_name [$pin instance]]
  set original [get_property [$pin instance] ref_name]
  set before [late_arrival $pin]
  set delays {}
  foreach cell $variants {
    replace_cell $inst_name $cell
    set added [expr {[late_arrival $pin] - $before}]
    if {$added > 0.0 && $added <= $bound && [net_slew $pin] <= $slew_limit} {
      lappend delays [list $cell $added]
    }
  }
  replace_cell $inst_name $original
  return [lsort -real -index 1 $delays]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Count the endpoints below a hold slack at any corner
proc hold_endpoints {target} {
  return [llength [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1]]
}

set hold_target $::env(HME_ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set slew_limit [expr {0.8 * (1.0 - $::env(HME_ECO_SLEW_MARGIN) / 100.0)}]
set variants [slower_variants [size_families [concat $::env(DONT_USE_CELLS) $sequential]]]
set hold_counts [list [hold_endpoints 0.0] [hold_endpoints $hold_target]]
puts "ECO: [lindex $hold_counts 0] endpoints below zero and [lindex $hold_counts 1] below $hold_target ns of hold slack"

# Collect the short paths and their segments
set paths [short_paths $hold_corners $hold_target]
set segments {}
foreach path $paths {
  foreach key [lindex $path 3] {
    if {![dict exists $segments $key]} {
      dict set segments $key [dict size $segments]
    }
  }
}
puts "ECO: [llength $paths] short paths over [dict size $segments] segments"

# Bound each segment by its setup slack and measure its resize range
# A segment may add no more than the setup slack of the worst long path through it, less the setup margin.
# A gate takes only variants that stay within that bound and the slew limit.
set limits {}
set resizable 0
foreach key [dict keys $segments] {
  set name [string range $key 4 end]
  set pin [get_pins $name]
  set slack [setup_slack $pin]
  set bound [expr {min(2.0, max(0.0, $slack - $setup_margin))}]
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set cell [expr {$db_net ne "NULL" && ![$db_net isDoNotTouch] && [$db_net getSigType] ne "CLOCK"}]
  set options {}
  if {[string match pin:* $key]} {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set master [$db_inst getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![$db_inst isDoNotTouch]
        && [dict exists $variants [$master getName]] && $bound > 0.0} {
      set options [variant_delays $pin [dict get $variants [$master getName]] $bound $slew_limit]
    }
  }
  if {[llength $options] > 0} {
    incr resizable
  }
  set reach [expr {[llength $options] > 0 ? [lindex $options end 1] : 0.0}]
  dict set limits $key [dict create bound $bound floor [expr {min($setup_margin, $slack)}] cell $cell options $options reach $reach]
}
puts "ECO: $resizable segments can take a slower variant"

# Measure how added delay scales from the slow corner to each hold corner
# One factor per corner, the median ratio of a gate's delay on its short path at that corner to its delay on
# the long path at the slow corner, taken over the gates of the segments.
set factors {}
foreach corner $hold_corners {
  set ratios {}
  foreach key [dict keys $segments] {
    if {![string match pin:* $key] || [llength $ratios] >= 200} continue
    set pin [get_pins [string range $key 4 end]]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isSequential]} continue
    set late [stage_delay $pin slow max]
    set early [stage_delay $pin $corner min]
    if {$late ne "" && $early ne "" && $late > 0.005 && $early > 0.0} {
      lappend ratios [expr {$early / $late}]
    }
  }
  # Fall back on the factors measured on flow_s4 where no segment is a gate
  # On flow_s5a the two short paths held endpoint arcs only. Walking other hold paths for gates instead
  # crashed OpenSTA (signal 11 in sta::Path::vertex).
  if {[llength $ratios] == 0} {
    dict set factors $corner [dict get {fast 0.335 typ 0.544 slow 0.905} $corner]
    puts [format "ECO: no gate on the short paths, so added delay at the %s corner is taken as %.3f of the slow corner's" \
      $corner [dict get $factors $corner]]
    continue
  }
  set ratios [lsort -real $ratios]
  dict set factors $corner [lindex $ratios [expr {[llength $ratios] / 2}]]
  puts [format "ECO: added delay at the %s corner is %.3f of the slow corner's, from %d gates" $corner [dict get $factors $corner] [llength $ratios]]
}

# Write the hold program
# Delay cells cost four times a resize per ns, because each one is a new instance with its own net to route,
# and its area counts as hold buffer. A cell on a gate's output net costs a little more than one ahead of a
# single endpoint, since it also slows the net's other loads, so a net shared by two short paths still wins.
set problem $::env(RESULTS_DIR)/6_repair_hold.json
set solution $::env(RESULTS_DIR)/6_repair_hold.txt
set file [open $problem w]
puts $file "{\"costs\": {\"resize\": 1.0, \"cell\": 4.0, \"net_cell\": 4.2},"
puts $file " \"factors\": {[join [lmap {corner factor} $factors {format {"%s": %.4f} $corner $factor}] {, }]},"
puts $file " \"segments\": \["
set lines {}
dict for {key id} $segments {
  set limit [dict get $limits $key]
  lappend lines [format {  {"id": %d, "name": %s, "kind": "%s", "bound": %.4f, "resize": %.4f, "cell": %d}} \
    $id [json_string $key] [string range $key 0 2] [dict get $limit bound] [dict get $limit reach] [dict get $limit cell]]
}
puts $file "[join $lines ",\n"]\],"
puts $file " \"paths\": \["
set lines {}
foreach path $paths {
  lassign $path corner endpoint required keys
  set ids [lmap key $keys {dict get $segments $key}]
  lappend lines [format {  {"corner": "%s", "endpoint": %s, "required": %.4f, "segments": [%s]}} \
    $corner [json_string $endpoint] $required [join $ids {, }]]
}
puts $file "[join $lines ",\n"]\]}"
close $file

# Solve it
# A solver failure stops the ECO. Paths that no delay within the setup bounds can reach are reported by
# the solver and left to the tool's hold repair.
set python [expr {[info exists ::env(HME_ECO_PYTHON)] ? $::env(HME_ECO_PYTHON) : "python3"}]
set solve_start [clock milliseconds]
if {[catch {exec $python $::env(HME_ROOT)/eco/hold_lp.py $problem $solution 2>@1} output]} {
  puts $output
  puts "ECO FAIL: the hold program did not solve"
  exit 1
}
puts $output
set solve_seconds [expr {([clock milliseconds] - $solve_start) / 1000.0}]
set file [open $solution]
set header [gets $file]
set resize_choices {}
set cell_choices {}
while {[gets $file line] >= 0} {
  lassign $line id resize_delay cell_delay
  if {$resize_delay > 0.0} {
    lappend resize_choices $id $resize_delay
  }
  if {$cell_delay > 0.0} {
    lappend cell_choices $id $cell_delay
  }
}
close $file
set keys_by_id [dict create {*}[lreverse $segments]]
regexp {rows (\d+) dropped (\d+)} $header -> program_rows program_dropped

# Resize the chosen gates
# Each gate takes the least slow variant whose measured delay covers the program's delay, since any more only
# costs setup. A variant that breaks the setup floor or the slew limit on the changed design gives way to the
# next one down.
set lp_resized 0
foreach {id delay} $resize_choices {
  set key [dict get $keys_by_id $id]
  set limit [dict get $limits $key]
  set pin [get_pins [string range $key 4 end]]
  set inst_name [get_full_name [$pin instance]]
  set original [get_property [$pin instance] ref_name]
  set covering {}
  set short {}
  foreach option [dict get $limit options] {
    if {[lindex $option 1] >= $delay - 0.001} {
      lappend covering $option
    } else {
      set short [linsert $short 0 $option]
    }
  }
  set chosen ""
  foreach option [concat $covering $short] {
    lassign $option cell added
    replace_cell $inst_name $cell
    if {[setup_slack $pin] >= [dict get $limit floor] - 0.001 && [net_slew $pin] <= $slew_limit} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $inst_name $original
    puts [format "  %s keeps %s, no variant holds setup and slews" $inst_name $original]
    continue
  }
  incr lp_resized
  puts [format "  %s from %s to %s for %.3f ns, measured %.3f ns" $inst_name $original $chosen $delay $added]
}
set after_resize [hold_endpoints 0.0]
puts "ECO: $lp_resized gates resized by the hold program, $after_resize endpoints below zero"

# Insert the chosen delay cells
# A gate's output net takes its cell ahead of every load, an endpoint arc only ahead of its endpoint.
# Every cell goes in as the smallest buffer before any is sized or taken out again, because in a trial
# insert_buffer stopped with EST-0104 once a buffer had been removed earlier in the session.
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set inserted {}
foreach {id delay} $cell_choices {
  set key [dict get $keys_by_id $id]
  set pin [get_pins [string range $key 4 end]]
  if {[string match pin:* $key]} {
    set where [list -net [get_nets -of_objects $pin]]
  } else {
    set where [list -load_pins $pin]
  }
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] {*}$where -buffer_name hold -net_name hold_net]
  lappend inserted [list $key $delay [get_full_name $buffer]]
}

# Size the delay cells
# Each cell steps up from the smallest buffer through the delay cells until its measured delay covers the
# program's delay. The smallest delay cell adds about 0.3 ns at the slow corner, more than most paths need.
# A cell that breaks the setup floor or the slew limit even at its smallest is taken out again.
set lp_cells 0
foreach item $inserted {
  lassign $item key delay buffer
  set limit [dict get $limits $key]
  set pin [get_pins [string range $key 4 end]]
  set chosen ""
  set chosen_delay 0.0
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    set added [expr {[late_arrival [get_pins $buffer/X]] - [late_arrival [get_pins $buffer/A]]}]
    if {[setup_slack $pin] < [dict get $limit floor] - 0.001 || [net_slew [get_pins $buffer/X]] > $slew_limit} break
    set chosen $cell
    set chosen_delay $added
    if {$added >= $delay - 0.001} break
  }
  if {$chosen eq ""} {
    remove_buffers [list $buffer]
    puts [format "  no delay cell on %s holds setup and slews" [string range $key 4 end]]
    continue
  }
  replace_cell $buffer $chosen
  incr lp_cells
  puts [format "  %s %s on %s for %.3f ns, measured %.3f ns" $buffer $chosen $key $delay $chosen_delay]
}
set after_cells [hold_endpoints 0.0]
puts "ECO: $lp_cells delay cells inserted by the hold program, $after_cells endpoints below zero"

# Let the tool's hold repair take what is left
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_target -verbose
set after_repair [hold_endpoints 0.0]
report_figures "after the hold repair"
