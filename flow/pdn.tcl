#------------------------------------------------------------------------------
# pdn.tcl
# Power grid for cells and memories
#------------------------------------------------------------------------------
source flow/setup.tcl

read_db $::env(FLOW_IN)

#==============================================================================
# Supply nets
#==============================================================================
# The array supply of each memory joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#==============================================================================
# Cell grid
#==============================================================================
# Metal1 rails reach the TopMetal1 straps through a via stack. Metal5 straps
# over the logic would run parallel to the rails and block those stacks, so
# Metal5 carries supply only over the memories.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 5.0  -pitch 60.0 -offset 15.0 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

#==============================================================================
# Memory grid
#==============================================================================
# Metal5 straps cross the upright Metal4 supply pins of each memory. They are
# 10 um apart, so that VDD also lands on the short pins near the pin edge.
define_pdn_grid -name memory -macro -cells $macro_cells -halo {1.0 1.0} -grid_over_boundary

add_pdn_stripe  -grid memory -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0

add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage
