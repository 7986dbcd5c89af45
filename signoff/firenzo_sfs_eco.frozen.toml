# Stand-in for the frozen table that flow/top/eco.tcl writes (build/eco/layout/frozen.toml). No ECO
# layout has passed the ECO stage's checks at this commit, so this copy names the ECO's own cells by
# pattern only, and make eco-final fails until the stage's table replaces it.
[frozen]
start = "build/firenzo_sfs/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_cell_*", "u_loop.gen_carrier*.u_carrier.queue_overrun*", "u_loop.gen_carrier*.u_carrier.cancelled_beam*[8]*", "FILLER_*"]
reason = "cells of the overrun ECO's new cones and registers, and fill, which is taken out and placed again around them; the released cells that the ECO leaves unread are listed only in the stage's own table"
