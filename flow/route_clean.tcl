# Rerouting of the last router violations and antenna repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HME_ROOT)/flow/reroute.tcl
set rounds $::env(REPAIR_ROUTE_END_ITERATION)

# Write the count of violations that a step left, for the make target's loop
proc write_left {name count} {
  set file [open $::env(RESULTS_DIR)/$name.left w]
  puts $file $count
  close $file
}

# Run one step of the stage in this session
# A second detailed_route in one session starts from the first one's violations and reports them again,
# so a clean pass after it counted violations that its own route had cleared. The make target therefore
# runs each pass (ROUTE_CLEAN_STEP, ROUTE_CLEAN_PASS) in a session of its own.
set pass [expr {[info exists ::env(ROUTE_CLEAN_PASS)] ? $::env(ROUTE_CLEAN_PASS) : 1}]

# Name the routed database that the stage starts from and the prefix of what it writes
# The stage cleans the first detailed route (5_route into 5_5) and the routed repair's route (5_6_repair into 5_7).
set from [expr {[info exists ::env(ROUTE_CLEAN_FROM)] ? $::env(ROUTE_CLEAN_FROM) : "5_route"}]
set to [expr {[info exists ::env(ROUTE_CLEAN_TO)] ? $::env(ROUTE_CLEAN_TO) : "5_5"}]

# Stop a pass that has no report of the pass before, which found no net to take
proc require_report {report} {
  if {![file exists $report]} {
    puts "Route clean: no report [file tail $report], so this pass has nothing to route"
    exit
  }
}

# Name the guide file of the passes, written by the guides step on the same cells
proc guide_file {stem} {
  return $::env(RESULTS_DIR)/$stem.guide
}

switch $::env(ROUTE_CLEAN_STEP) {
  guides {
    # Write the global routes of every net on a database, in a session that writes no database
    load_design $::env(ROUTE_GUIDES_FROM).odb $::env(ROUTE_GUIDES_FROM).sdc
    write_full_guides [ord::get_db_block] [guide_file $::env(ROUTE_GUIDES_FROM)]
  }
  clean {
    # Route the nets in the router's last violations again
    # Every other net keeps its wires, so the timing of the routed database stands.
    if {$pass == 1} {
      load_design $from.odb $from.sdc
      set report $::env(REPORTS_DIR)/${from}_drc.rpt
    } else {
      load_design ${to}_routed.odb ${to}_routed.sdc
      set report $::env(REPORTS_DIR)/${to}_clean_[expr {$pass - 1}]_1_drc.rpt
    }
    require_report $report
    set left [clean_violations [ord::get_db_block] $report ${to}_clean_$pass $rounds 1 [guide_file $::env(ROUTE_CLEAN_GUIDES)]]
    puts "Route clean: pass $pass leaves $left router violations"
    write_left ${to}_routed $left
    write_db $::env(RESULTS_DIR)/${to}_routed.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/${to}_routed.sdc
  }
  antenna {
    # Insert antenna diodes on the routed wires
    # The repair on the global routes leaves about 200 nets that break the rule once detailed routing has
    # drawn their wires. The fill is taken out first, since the diodes need free sites.
    # The diodes are sized for 10% under the rule's ratio. After a round at the ratio itself, 11 of the
    # 23 nets left had a diode and still reached 1.04 to 1.16 times the ratio on their final wires.
    # A second round takes the nets that the first round's rerouting made break the rule (the other 12).
    # The diode nets are routed by the route_open step, with guides made on the cells with the diodes.
    if {$pass == 1} {
      load_design ${to}_routed.odb ${to}_routed.sdc
      remove_fillers
    } else {
      load_design ${to}_final.odb ${to}_final.sdc
      if {[check_antennas] == 0} {
        puts "Route clean: round $pass finds no antenna violation"
        write_left ${to}_antenna 0
        exit
      }
      foreach suffix {odb sdc left} {
        file copy -force $::env(RESULTS_DIR)/${to}_final.$suffix $::env(RESULTS_DIR)/${to}_first.$suffix
      }
    }
    set diode_nets [insert_routed_antennas [ord::get_db_block] $::env(ROUTE_ANTENNA_MARGIN)]
    puts "Route clean: round $pass puts diodes on $diode_nets nets"
    write_left ${to}_antenna $diode_nets
    if {$diode_nets == 0} {
      if {$pass == 1} {
        file copy -force $::env(RESULTS_DIR)/${to}_routed.left $::env(RESULTS_DIR)/${to}_final.left
        write_db $::env(RESULTS_DIR)/${to}_final.odb
        write_sdc -no_timestamp $::env(RESULTS_DIR)/${to}_final.sdc
      }
      exit
    }
    write_db $::env(RESULTS_DIR)/${to}_antenna_open.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/${to}_antenna_open.sdc
  }
  route_open {
    # Route the nets without wires, with the guides made on the same database
    set open $::env(ROUTE_OPEN_FROM)
    load_design $open.odb $open.sdc
    route_open_nets [ord::get_db_block] $::env(ROUTE_OPEN_NAME) $rounds [guide_file $open]
    set left [report_violations $::env(REPORTS_DIR)/$::env(ROUTE_OPEN_NAME)_drc.rpt]
    puts "Route clean: the open nets of $open routed with $left router violations"
    write_left $::env(ROUTE_OPEN_TO) $left
    write_db $::env(RESULTS_DIR)/$::env(ROUTE_OPEN_TO).odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ROUTE_OPEN_TO).sdc
  }
  final {
    # Route the nets of the violations that the diodes' routes left
    load_design ${to}_final.odb ${to}_final.sdc
    if {$pass == 1} {
      set report $::env(REPORTS_DIR)/${to}_antenna_drc.rpt
    } else {
      set report $::env(REPORTS_DIR)/${to}_final_[expr {$pass - 1}]_1_drc.rpt
    }
    require_report $report
    set left [clean_violations [ord::get_db_block] $report ${to}_final_$pass $rounds 1 [guide_file ${to}_antenna_open]]
    puts "Route clean: pass $pass after the diodes leaves $left router violations"
    write_left ${to}_final $left
    write_db $::env(RESULTS_DIR)/${to}_final.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/${to}_final.sdc
  }
  fill {
    # Keep the database before the diodes if their routes left more violations
    # Shorts are worse than antennas, so the antennas are then left for the pending list. A second round
    # that ends with violations gives way to the first round's clean database.
    set read_left {name {
      set file [open $::env(RESULTS_DIR)/$name.left]
      set count [string trim [read $file]]
      close $file
      return $count
    }}
    set before [apply $read_left ${to}_routed]
    set after [apply $read_left ${to}_final]
    if {$after > 0 && [file exists $::env(RESULTS_DIR)/${to}_first.left] && [apply $read_left ${to}_first] == 0} {
      puts "Route clean: the second round of diodes left $after violations, so the first round's database is kept"
      foreach suffix {odb sdc left} {
        file copy -force $::env(RESULTS_DIR)/${to}_first.$suffix $::env(RESULTS_DIR)/${to}_final.$suffix
      }
      set after 0
    }
    if {$after > $before} {
      puts "Route clean: $after violations after the diodes against $before before, so the database before them is kept"
      file copy -force $::env(RESULTS_DIR)/${to}_routed.odb $::env(RESULTS_DIR)/${to}_clean.odb
      file copy -force $::env(RESULTS_DIR)/${to}_routed.sdc $::env(RESULTS_DIR)/${to}_clean.sdc
      exit
    }

    # Refill the rows and reconnect the supplies
    load_design ${to}_final.odb ${to}_final.sdc
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/${to}_antennas.log
    puts "Route clean: $after router violations left"
    write_db $::env(RESULTS_DIR)/${to}_clean.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/${to}_clean.sdc
  }
}
