#------------------------------------------------------------------------------
# plrx_func.sdc
# Functional mode constraints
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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#==============================================================================
# Mode
#==============================================================================
# Functional mode: the root multiplexers select the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops load their D inputs and the memories are enabled
set_case_analysis 0 [get_ports scan_en]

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
# AFE link on afe_clk
#==============================================================================
set lanes [get_ports {afe_data[*] afe_frame}]

set_input_delay -clock afe_clk -max 7.416 $lanes
set_input_delay -clock afe_clk -min 3.0   $lanes
set_input_delay -clock afe_clk -clock_fall -max 7.416 -add_delay $lanes
set_input_delay -clock afe_clk -clock_fall -min 3.0   -add_delay $lanes

# A lane bit launched at one edge is captured at the opposite edge, so the
# same-edge setup checks are not real and are excluded.
set_false_path -setup -rise_from [get_clocks afe_clk] -through $lanes -rise_to [get_clocks afe_clk]
# Same-edge setup exclusion for bits launched at the falling edge
set_false_path -setup -fall_from [get_clocks afe_clk] -through $lanes -fall_to [get_clocks afe_clk]
# Hold binds against the flop that captures at the launching edge, so the
# opposite-edge hold checks are excluded and the same-edge ones stay.
set_false_path -hold -rise_from [get_clocks afe_clk] -through $lanes -fall_to [get_clocks afe_clk]
# Opposite-edge hold exclusion for bits launched at the falling edge
set_false_path -hold -fall_from [get_clocks afe_clk] -through $lanes -rise_to [get_clocks afe_clk]

#==============================================================================
# AHB-Lite slave on hclk
#==============================================================================
set bus_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set bus_clock   [at_mean_arrival hclk]

set_input_delay  {*}$bus_clock -max 7.0 $bus_inputs
set_input_delay  {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 7.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

#==============================================================================
# Decoded stream on clk_core
#==============================================================================
set stream_inputs  [get_ports dec_ready]
set stream_outputs [get_ports {dec_data[*] dec_keep[*] dec_phase[*] dec_last dec_error dec_valid}]
set core_clock     [at_mean_arrival clk_core]

set_input_delay  {*}$core_clock -max 3.3 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.3 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

#==============================================================================
# Clock domain crossings
#==============================================================================
set domains {clk_core afe_clk hclk}

foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} continue
    # Every crossing is an asynchronous converter. A Gray pointer can step on
    # consecutive 8.333 ns core edges, so each direction is bounded by the
    # core period and not by the slower clock.
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

#==============================================================================
# Asynchronous resets
#==============================================================================
set async_resets [get_ports {rst_core_n afe_rst_n}]

# Both resets assert asynchronously and are released by a reset synchronizer
# in their own domain, so they only need a bound on their spread.
set_max_delay 8.333 -ignore_clock_latency -from $async_resets
# Assertion is asynchronous, so no hold relation applies
set_false_path -hold -from $async_resets

#==============================================================================
# Scan ports
#==============================================================================
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# The plan's scan port budget of 10.0 ns holds in this mode too. Each scan
# input counts on the clock of the flop that opens its chain (flow/scan.tcl
# opens chain 0 with afe_clk flops and chain 1 with hclk flops), so that no
# scan input path crosses a clock domain. The chain ends are clk_core flops.
set chain_open_clocks {afe_clk hclk clk_core clk_core clk_core clk_core clk_core clk_core}
foreach chain {0 1 2 3 4 5 6 7} open_clock $chain_open_clocks {
  set chain_clock [at_mean_arrival $open_clock]
  set_input_delay {*}$chain_clock -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0  [get_ports "scan_in\[$chain\]"]
}
set_output_delay {*}$core_clock -max 10.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0  $scan_outputs

# Scan data moves only in shift mode, where constraints/plrx_shift.sdc times
# these ports on scan_clk. Here scan_en is 0 by case analysis, so a scan input
# reaches no stored value; the equivalence check of the scanned netlist with
# scan_en held at 0 against the RTL, which has no scan path, proves it.
set_false_path -from $scan_inputs
# The chain ends carry no functional data for the same reason
set_false_path -to $scan_outputs
