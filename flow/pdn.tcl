# Arowana-HME power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Metal1 rails join the vertical TopMetal1 straps, which are the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Narrower TopMetal1 straps take no via from the memories' Metal5 straps (PDN-0110).
add_pdn_stripe -grid core -layer TopMetal1 -width 2.5 -pitch 37.8 -offset 20.0
# Keep the stacks from the rails to two cuts a level, so each blocks few vertical tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Build the memory grid
# Horizontal Metal5 straps cross the memories' upright Metal4 supply pins and join the TopMetal1 straps.
define_pdn_grid -name memory -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
