# Slows the scan clock feed to the afe_clk multiplexer threefold
$a\
set_timing_derate -late 3.0 -cell_delay [get_cells cscan_afe_*]
