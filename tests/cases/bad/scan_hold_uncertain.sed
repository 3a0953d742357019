# Raises the hold uncertainty of scan_clk from 0.05 to 0.5 ns
s/^set_clock_uncertainty -hold  0\.05 \[get_clocks scan_clk\]/set_clock_uncertainty -hold  0.5 [get_clocks scan_clk]/
