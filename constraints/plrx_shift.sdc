#------------------------------------------------------------------------------
# plrx_shift.sdc
# Scan shift mode constraints
#------------------------------------------------------------------------------

#==============================================================================
# Clocks
#==============================================================================
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.5  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#==============================================================================
# Mode
#==============================================================================
# Shift mode: the root multiplexers pass scan_clk to every register
set_case_analysis 1 [get_ports test_mode]
# Shift mode: flops load SCD and the memories are held idle
set_case_analysis 1 [get_ports scan_en]

#==============================================================================
# Boundary drivers and loads
#==============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# The single-port memories' Liberty limits their read data to 6.4e-14 pF,
# which no wire meets. The two-port memory's limit and the delay tables of
# all of them end at 0.064 pF, which is held on every read port instead.
set memory_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set_max_capacitance 0.064 $memory_outputs

source /opt/signoff/sdc.tcl

#==============================================================================
# Ports on scan_clk
#==============================================================================
set scan_clock [at_mean_arrival scan_clk]

# Functional ports are held static by the tester during shift. They are timed
# on scan_clk like the scan ports to leave no endpoint unconstrained.
set shift_inputs [get_ports {scan_in[*] rst_core_n afe_rst_n afe_data[*] afe_frame
                             hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready dec_ready}]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan_clock -max 10.0 $shift_inputs
set_input_delay  {*}$scan_clock -min 0.0  $shift_inputs
set_output_delay {*}$scan_clock -max 10.0 $shift_outputs
set_output_delay {*}$scan_clock -min 0.0  $shift_outputs
