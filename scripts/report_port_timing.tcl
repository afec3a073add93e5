# Port path slack

# Usage: openroad -no_splash -exit scripts/report_port_timing.tcl, with HME_REPORT_DB naming a routed database,
# HME_REPORT_SPEF its slow-corner parasitics (the flow's 6_final_slow.spef) and HME_REPORT_SDC the functional
# constraints of its revision. Slow corner for setup, func mode, on the flow's extraction and without the
# sign-off's 5% derate, which set_timing_derate did not change in a session of this kind.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the slow corner and the database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {64x64 256x32 256x16} {
  read_liberty $sram/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
foreach name {HME_REPORT_DB HME_REPORT_SPEF HME_REPORT_SDC} {
  if {![file exists $::env($name)]} {
    puts "PORT TIMING FAIL: $name names no file ($::env($name))"
    exit 1
  }
}
read_db $::env(HME_REPORT_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HME_REPORT_SDC)
read_spef $::env(HME_REPORT_SPEF)

# Report the worst setup path from each input and to each output
# Clock and reset pins are left out, since the resets are asynchronous and the clocks start the trees, and so
# are scan_en and test_mode, which the functional mode holds low.
set rows {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  if {$name in {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set path [find_timing_paths -from $port -path_delay max]
  } else {
    set path [find_timing_paths -to $port -path_delay max]
  }
  if {[llength $path] == 0} {
    puts "port timing: $name starts or ends no timed path"
    continue
  }
  lappend rows [list [get_property [lindex $path 0] slack] $name [get_property $port direction]]
}
set rows [lsort -real -index 0 $rows]
foreach direction {input output} {
  set listed 0
  foreach row $rows {
    lassign $row slack name port_direction
    if {$port_direction eq $direction && $listed < 5} {
      puts [format "port timing: %-6s %-22s setup slack %.3f ns" $direction $name $slack]
      incr listed
    }
  }
}
puts "PORT TIMING DONE: [llength $rows] ports"
