# Arowana-HME functional mode

# Clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name fab_clk -period 14.285 [get_ports fab_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -setup 0.429 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test mode off
# test_mode is a static pin that is low in every functional mode.
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off at sign-off only
# The flow leaves scan_en free, so that shift paths also get hold repair. Its fan-out reaches both clock domains, so there it is bounded as a whole instead of against either clock, by the shift mode's 40 ns period less its 8 ns input budget.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 32.0 -from [get_ports scan_en]
}

# One core period bounds the release of the resets
set reset_bound 7.142
source constraints/hme_common.tcl
source /opt/signoff/sdc.tcl

# Solver streams and step strobe
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2.6 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 2.6 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 3.2 [get_ports step_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports step_strobe]

# AHB-Lite slave
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 7.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 7.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Scan ports in functional mode
# Chain 0 starts on the fab_clk flops, so scan_in[0] counts from fab_clk and the other inputs from core_clk.
# The flops' scan inputs keep their setup and hold checks with scan_en held at 0.
set core_scan_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2.6 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$fab_outside -max 2.6 [get_ports {scan_in[0]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 2.6 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# Bound the scan data inputs in the flow only
# While the flow leaves scan_en free, the scan inputs also reach flops of the other clock through the shift paths. They get the same bound as scan_en.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 32.0 -from [get_ports {scan_in[*]}]
}

# Bound the lockup latch's path into the core_clk flops
# The latch passes only scan data, which the core_clk flops take only while scan_en is high. In this mode
# fab_clk and core_clk are asynchronous, so the path is a crossing like the bridge's. One core period bounds it,
# and a hold check has no meaning on it. In shift both clocks are in phase and the path is timed with its hold.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells scan_lockup_latch] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells scan_lockup_latch] -to [get_clocks core_clk]

source constraints/hme_crossings.tcl
