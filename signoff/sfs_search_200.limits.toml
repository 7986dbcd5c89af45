# Search partition of the 200 MHz grade (four copies in firenzo_sfs_200), from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at 52% utilization of the core less the memories (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 1180000
