# Placed timing report

# Usage: openroad -no_splash -exit scripts/report_placed.tcl, with HME_REPORT_DB naming the database and HME_REPORT_CORNER slow or fast

set corner $::env(HME_REPORT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# Read the libraries and the database
read_liberty $platform/lib/sg13g2_stdcell_${cell_suffix}.lib
foreach memory {64x64 256x32 256x16} {
  read_liberty $sram/RM_IHPSG13_1P_${memory}_c2_bm_bist_${suffix}.lib
}
read_db $::env(HME_REPORT_DB)
read_sdc constraints/hme_func.sdc

# Estimate wires from placement
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the figures
puts "corner $corner"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
