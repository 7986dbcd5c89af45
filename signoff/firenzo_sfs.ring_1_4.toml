# The ring's crossings as releases up to 1.4 build them, included by those tops' configurations

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.chain"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and reaches only the ring's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_settings"]
to = ["u_ring.settings"]
reason = "ring settings held between loads, copied into clk_quarter when the synchronized toggle changes, and once without it as the clk_quarter domain leaves reset"
