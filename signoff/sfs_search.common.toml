# Search partition: what the release and every speed grade share, included by signoff/sfs_search.toml
# and signoff/sfs_search_200.toml beside their own limits

# clk_half and clk_quarter are gated from clk_fast at the top, so their edges are a subset of clk_fast's
related_clocks = [["clk_fast", "clk_half", "clk_quarter"]]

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
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sg13g2_slgcp_1"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the reset synchronizers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["window_beam"]
reason = "the beam number travels with the window for the top's bookkeeping and is not used by the search"
