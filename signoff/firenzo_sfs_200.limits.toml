# Firenzo-SFS top level, 200 MHz grade, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# forwarded to the processor with the hop and report ports
[[timing.clock]]
name = "clk_quarter_out"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples from the abutting channelizer (clk_fast)
[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# hop schedule and reports to the far processor (clk_quarter)
[[timing.port]]
name = "hop_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

# configuration ring (clk_ring)
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_search_cycles"
max = 34000

# outline: four partitions at 52% utilization, channels of 40 um at most (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 6470000
