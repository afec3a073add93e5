# Clock skew check

# Usage: openroad -no_splash -exit scripts/check_clock_skew.tcl, with HME_REPORT_DB naming a database with a
# clock tree and HME_REPORT_SPEF its slow-corner parasitics (the flow's 6_final_slow.spef), or "placement".
# With HME_PLANT_LATE set, a chain of delay cells is put ahead of one third-level buffer of the core_clk tree first.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Budgets of the plan's clocking
set register_skew 0.3
set outside_limit 0.01
set port_skew 0.5
set offset_low 0.5
set offset_high 0.9

# Read the slow corner and the database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {64x64 256x32 256x16} {
  read_liberty $sram/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
set spef $::env(HME_REPORT_SPEF)
if {![file exists $::env(HME_REPORT_DB)] || ($spef ne "placement" && ![file exists $spef])} {
  puts "CLOCK SKEW FAIL: missing database or parasitics"
  exit 1
}
read_db $::env(HME_REPORT_DB)
set block [ord::get_db_block]

# Plant a late leaf for the check's own bad-input run
if {[info exists ::env(HME_PLANT_LATE)]} {
  set leaf ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_3_*core_clk* [$inst getName]]} {
      set leaf $inst
      break
    }
  }
  set input [$leaf findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$leaf getLocation] x y
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  foreach stage {1 2 3} {
    set cell [odb::dbInst_create $block $delay_master "planted_delay_$stage"]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "planted_delay_net_$stage"]
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  $input connect $net
  puts "Planted three delay cells ahead of [$leaf getName]"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/hme_func.sdc
if {$spef eq "placement" || [info exists ::env(HME_PLANT_LATE)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Measure and judge
source scripts/report_clock_skew.tcl
set figures [report_clock_skew_summary]
set failures 0
foreach clock {core_clk fab_clk} {
  if {![dict exists $figures $clock insertion]} {
    puts "  FAIL  $clock has no register with a clock arrival"
    incr failures
    continue
  }
  set registers [dict get $figures $clock registers]
  set outside [dict get $figures $clock outside]
  if {$outside > $outside_limit * $registers} {
    puts "  FAIL  $clock: $outside of $registers registers more than $register_skew ns from the mean"
    incr failures
  } else {
    puts "  ok    $clock: $outside of $registers registers more than $register_skew ns from the mean"
  }
  if {[dict get $figures $clock unknown] > 0} {
    puts "  FAIL  $clock: [dict get $figures $clock unknown] registers without a clock arrival"
    incr failures
  }
  if {[dict exists $figures $clock port_skew]} {
    set worst [dict get $figures $clock port_skew]
    if {$worst > $port_skew} {
      puts [format "  FAIL  %s: a port register %.3f ns from the mean" $clock $worst]
      incr failures
    } else {
      puts [format "  ok    %s: port registers within %.3f ns of their mean" $clock $worst]
    }
  }
}
set offsets [expr {[dict exists $figures core_clk offsets] ? [dict get $figures core_clk offsets] : {}}]
if {[llength $offsets] != 13} {
  puts "  FAIL  [llength $offsets] macro offsets measured, where 13 are needed"
  incr failures
}
foreach offset $offsets {
  if {$offset < $offset_low || $offset > $offset_high} {
    puts [format "  FAIL  a macro leads its capture flops by %.3f ns, outside %.1f to %.1f ns" $offset $offset_low $offset_high]
    incr failures
  }
}
if {$failures > 0} {
  puts "CLOCK SKEW FAIL: $failures failures"
  exit 1
}
puts "CLOCK SKEW PASS"
