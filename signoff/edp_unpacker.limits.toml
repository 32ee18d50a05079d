# edp_unpacker: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# planned size 31,000 cells; twice that as a ceiling
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns  = 0.6
max_delay_ns = 7.4

# functional clocks: 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name           = "link_clk"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# PHY symbols
[[timing.port]]
name     = "phy_*"
modes    = ["func"]
input_ns = [0.0, 3.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

# video stream to and from the scaler core
[[timing.port]]
name      = "vid_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

# APB4
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# scan chains, 30% of the shift period each way
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 12.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# throughput: four pixels per link cycle, from the workload run
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 4000

# outline fixed at RTL freeze: 2:1 core from 46% starting utilization,
# die 2537.76 x 1281.42 um
[[goal]]
figure = "die_area_um2"
max    = 3252000
