# Top level of release 1.6 (Specification, Ring settings copy): the threshold ECO's patched sources with
# the ring's clk_quarter copy cleared by ring_rst_n through a synchronizer and the ring side's register
# left as loaded, laid out afresh with the base's settings, outline and pins, on the base's partition
include = ["signoff/firenzo_sfs.limits.toml", "signoff/firenzo_sfs.common.toml"]
name = "firenzo_sfs_ring"
design = "build/ring/src/designs/firenzo_sfs.json"

# The same size of top as the base's, so the same room for the mutant proofs
patience = 8

[files]
synth = "build/firenzo_sfs_ring/synth.v"
def = "build/firenzo_sfs_ring/final.def"
gds = "build/firenzo_sfs_ring/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/firenzo_sfs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firenzo_sfs.sdc"]

[[macro]]
name = "sfs_search"
lef = "build/sfs_search_base/views/sfs_search.lef"
gds = "build/sfs_search_base/final.gds"
lib = { slow = "build/sfs_search_base/views/sfs_search_slow_1p08V_125C.lib", typical = "build/sfs_search_base/views/sfs_search_typ_1p20V_25C.lib", fast = "build/sfs_search_base/views/sfs_search_fast_1p32V_m40C.lib" }
# The partition's own run is the base's, which is not named after the module
report = "build/signoff/sfs_search_base/report.json"

# The ring's crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring.u_clear_sync.stage1"]
modes = ["func"]
reason = "ring_rst_n taken into clk_quarter by two stages, whose output makes the settings copy take zeros of its own at clk_quarter edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.chain", "u_reset_settings.chain"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and reaches only the ring's reset synchronizer, the settings copy's (with rst_n) and the synchronizer of the copy's clear"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_settings"]
to = ["u_ring.settings"]
reason = "ring side's settings register written only at a load edge and left as loaded by ring_rst_n, copied into clk_quarter only on a change of the synchronized load toggle, two clk_quarter edges or more after the load and at least four clk_ring cycles before the next, and never while the synchronized ring_rst_n is high"
