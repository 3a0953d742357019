#------------------------------------------------------------------------------
# reports_skewed.sdc
# Clocks and lane budgets of the small skewed layout
#------------------------------------------------------------------------------

#==============================================================================
# Clocks
#==============================================================================
create_clock -name clk_core -period 8.333  [get_ports clk_core]
create_clock -name afe_clk  -period 20.833 [get_ports afe_clk]
create_clock -name hclk     -period 15.625 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5  [get_clocks {afe_clk hclk}]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

#==============================================================================
# AFE link on afe_clk
#==============================================================================
set lanes [get_ports {afe_data[*] afe_frame}]

set_input_delay -clock afe_clk -max 7.416 $lanes
set_input_delay -clock afe_clk -min 3.0   $lanes
set_input_delay -clock afe_clk -clock_fall -max 7.416 -add_delay $lanes
set_input_delay -clock afe_clk -clock_fall -min 3.0   -add_delay $lanes

# Same-edge setup and opposite-edge hold are excluded, as in functional mode
set_false_path -setup -rise_from [get_clocks afe_clk] -through $lanes -rise_to [get_clocks afe_clk]
set_false_path -setup -fall_from [get_clocks afe_clk] -through $lanes -fall_to [get_clocks afe_clk]
set_false_path -hold  -rise_from [get_clocks afe_clk] -through $lanes -fall_to [get_clocks afe_clk]
set_false_path -hold  -fall_from [get_clocks afe_clk] -through $lanes -rise_to [get_clocks afe_clk]
