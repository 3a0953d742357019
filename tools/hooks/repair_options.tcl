#------------------------------------------------------------------------------
# repair_options.tcl
# Repair settings of the router after placement
#------------------------------------------------------------------------------
# Timing repair takes out buffers that do not pay, the port buffers among
# them, and sign-off wants a buffer on every switching port.
set_opt_config -keep_port_buffers 1

# Nets under case analysis, scan_en and test_mode among them, keep all
# their loads unless the repair is told to buffer them too.
set ::repair_design_args {-case_ports}

# Tie cells stay one a load, as the clock stage leaves them
set_opt_config -keep_tie_cells 1
