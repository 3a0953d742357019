#------------------------------------------------------------------------------
# plrx_capture.sdc
# Scan capture mode constraints
#------------------------------------------------------------------------------
# A capture cycle of a stuck-at pattern: test_mode 1, every reset inactive,
# scan_en low at the capture pulse and high around it, one scan_clk pulse.
# scan_clk reaches every register through the three root multiplexers, so
# every path between the functional domains is a path inside scan_clk and
# is timed as such. This file has no false path, multicycle path or clock
# group.

#==============================================================================
# Clocks
#==============================================================================
# The tester's clock, 25 MHz, as in shift mode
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
# Capture mode: the root multiplexers pass scan_clk to every register
set_case_analysis 1 [get_ports test_mode]
# The capture procedure holds every reset inactive in shift and capture, so
# that the reset synchronizers and the hclk flops, which the raw resets
# clear directly, shift and capture like every other flop. No pattern
# pulses a reset, so no check on a reset net is exercised.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports afe_rst_n]
set_case_analysis 1 [get_ports hresetn]
# scan_en is not held: it falls before the capture pulse and rises after
# it, and is timed below as an input on scan_clk, so that its paths to the
# scan flops' enables, the clock gates' test inputs and the memory-enable
# forcing in the wrappers are checked.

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

# Scan interface: the scan enable, the chain inputs and outputs
set test_inputs [get_ports {scan_en scan_in[*]}]

# AFE lanes: the tester drives them like any other input in a capture
# cycle. Their minimum input delay stays 0, so their hold here rests on the
# afe_clk tree's test-mode arrival and not on a lane buffer.
set lane_inputs [get_ports {afe_data[*] afe_frame}]

# AHB-Lite slave and decoded stream: applied by the tester on scan_clk
set bus_inputs    [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set stream_inputs [get_ports dec_ready]

set capture_inputs  [concat $test_inputs $lane_inputs $bus_inputs $stream_inputs]
set capture_outputs [all_outputs]

set_input_delay  {*}$scan_clock -max 10.0 $capture_inputs
set_input_delay  {*}$scan_clock -min 0.0  $capture_inputs
set_output_delay {*}$scan_clock -max 10.0 $capture_outputs
set_output_delay {*}$scan_clock -min 0.0  $capture_outputs
