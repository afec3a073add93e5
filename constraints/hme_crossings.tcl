# Bridge crossings

# Bound the request into core_clk
# The request stays high until it is acknowledged and enters core_clk through a two-flop synchronizer. One core period keeps it behind the bundled fields, and a hold check has no meaning on it.
set request_sync [get_pins {u_bridge.u_core_sync.first_stage*/D}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks fab_clk] -to $request_sync
set_false_path -hold -from [get_clocks fab_clk] -to $request_sync

# Bound the acknowledge into fab_clk
# The acknowledge stays high until the request falls and enters fab_clk through a two-flop synchronizer.
set acknowledge_sync [get_pins {u_bridge.u_fab_sync.first_stage*/D}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Bound the bundled request fields
# Address, write data, byte mask and direction are loaded before the request rises and hold until it falls. One core period gets them across before the synchronized request is seen.
set request_fields [get_cells {u_bridge.core_address* u_bridge.core_write_data* u_bridge.core_byte_mask* u_bridge.core_write$*}]
set_max_delay 7.142 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# Bound the bundled read data
# The read data is loaded with the acknowledge and holds until the request falls.
set read_fields [get_cells {u_bridge.fab_read_data*}]
set_max_delay 7.142 -ignore_clock_latency -from $read_fields -to [get_clocks fab_clk]
set_false_path -hold -from $read_fields -to [get_clocks fab_clk]
