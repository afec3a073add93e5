# Second ECO round on the routed ECO

# Repair what the first round's routing left
# The first round estimates its new and resized nets from placement. On flow_s7 its routed result read
# -0.274 ns of setup against +0.015 ns on those estimates, where a new fanout buffer (sg13g2_buf_1) drove
# 106 fF of routed wire on the worst path. Here every net carries its extracted wires, and only this
# round's own changes are estimated. The same cells are held as in the first round.
repair_design -slew_margin $::env(HME_ECO_SLEW_MARGIN) -verbose

# Buffer the outputs that the slew repair passed over, as in the first round
# On flow_e2 the slew repair left 57 pins over 0.8 ns after this round's repair_design.
source $::env(HME_ROOT)/flow/slew_buffers.tcl
set slew_limit [expr {0.8 * (1.0 - $::env(HME_ECO_SLEW_MARGIN) / 100.0)}]
set slew_buffers [buffer_slow_outputs $block $slew_limit sg13g2_buf_4 eco_round_slew]
puts "ECO: [llength $slew_buffers] buffers on outputs over [format %.2f $slew_limit] ns that the slew repair passed over"
set load_buffers [buffer_slow_loads $block $slew_limit sg13g2_buf_4 eco_round_load]
puts "ECO: [llength $load_buffers] buffers among loads over [format %.2f $slew_limit] ns on nets whose drivers are within it"
repair_design -slew_margin $::env(HME_ECO_SLEW_MARGIN) -verbose

# Repair setup and hold
repair_timing -setup -setup_margin $::env(HME_ECO_ROUND_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 0.0 -hold_margin $::env(HME_ECO_HOLD_MARGIN) -verbose
report_figures "after the second round"
