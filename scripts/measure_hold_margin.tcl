# Hold slack at the base and the ECO uncertainty

# Usage: openroad -no_splash -exit scripts/measure_hold_margin.tcl, with HME_REPORT_DB naming a database with a
# clock tree and HME_REPORT_SPEF its fast-corner parasitics (the flow's 6_final_fast.spef), or "placement" for wires estimated
# from placement before routing. Fast corner, func mode, both uncertainties.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the fast corner and the database
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory {64x64 256x32 256x16} {
  read_liberty $sram/RM_IHPSG13_1P_${memory}_c2_bm_bist_fast_1p32V_m55C.lib
}
set spef $::env(HME_REPORT_SPEF)
if {![file exists $::env(HME_REPORT_DB)] || ($spef ne "placement" && ![file exists $spef])} {
  puts "HOLD MARGIN FAIL: missing database or parasitics"
  exit 1
}
read_db $::env(HME_REPORT_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/hme_func.sdc
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Count hold endpoints at 40 ps and at 60 ps
# HME_HOLD_UNCERTAINTIES can name other figures in ns, for the check's own bad-input run.
set uncertainties {0.040 0.060}
if {[info exists ::env(HME_HOLD_UNCERTAINTIES)]} {
  set uncertainties $::env(HME_HOLD_UNCERTAINTIES)
}
set instances [llength [[ord::get_db_block] getInsts]]
set allowed [expr {$instances * 4 / 100}]
set count 0
foreach uncertainty $uncertainties {
  set_clock_uncertainty -hold $uncertainty [all_clocks]
  set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
  set count [sta::endpoint_violation_count min]
  puts [format "hold at %.0f ps: worst slack %.3f ns, %d endpoints below zero" [expr {$uncertainty * 1000}] $worst $count]
}

# Judge the last figure against the ECO's change limit
# Each failing endpoint needs at least one change, so the count is a lower bound on the ECO's changes.
puts [format "4%% of the %d instances is %d changes" $instances $allowed]
if {$count > $allowed} {
  puts "HOLD MARGIN FAIL: $count endpoints fail hold at [lindex $uncertainties end] ns, more than $allowed"
  exit 1
}
puts "HOLD MARGIN PASS: $count endpoints fail hold at [lindex $uncertainties end] ns, at most $allowed"
