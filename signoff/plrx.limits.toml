# Awaji-PLRX sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the first estimate of 32,000 instances; size bar 1.5 times this

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # Metal1 to Metal5 carry signals
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["afe_clk"]
modes = ["func"]
period_ns = 20.833                 # 48 MHz, forwarded by the AFE
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 15.625                 # 64 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.5]

# Port budgets

[[timing.port]]
name = ["afe_data*", "afe_frame"]
modes = ["func"]
input_ns = [3.0, 7.416]            # valid 3.0 ns either side of each edge, half period 10.417 ns
both_edges = true
against = "pin"

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput of the sustained workload

[[goal]]
figure = "bench_eq_tones_per_cycle"
min = 1.0

# Outline at RTL freeze: 56% starting utilization, 1.40:1
# die 2,501.76 x 1,795.50 um, core 2,481.60 x 1,772.82 um

[[goal]]
figure = "die_area_um2"
max = 4492000
