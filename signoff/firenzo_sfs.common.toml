# Top level: what every top shares, included by each top's configuration beside its own limits. Each
# names its own partition views, and the ring's reset and settings crossings, which release 1.5 changed.

# clk_half and clk_quarter are gated from clk_fast at the top, so their edges are a subset of clk_fast's
related_clocks = [["clk_fast", "clk_half", "clk_quarter"]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
ports = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains stitched in layout"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_scan"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_quarter_out"
modes = ["func"]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hop_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "report_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_quarter_out"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_search*"]
modes = ["func"]
reason = "each partition takes rst_n into reset synchronizers of its own, three stages a domain, whose structure the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.publish_toggle"]
reason = "the ring's load toggle, taken into clk_quarter by two stages"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["hop_data[8]", "hop_data[9]", "hop_data[10]", "hop_data[11]", "hop_data[12]", "hop_data[13]"]
reason = "bits 13 to 8 of a hop schedule entry are specified as zero and ignored"
