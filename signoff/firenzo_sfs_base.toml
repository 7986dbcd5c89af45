# Top level of the ECO-ready base (Specification, ECO-ready base), built afresh from the overrun ECO's
# patched sources in release 1.1's outline and pins, with spare groups and decoupling cells
include = ["signoff/firenzo_sfs.limits.toml", "signoff/firenzo_sfs.common.toml", "signoff/firenzo_sfs.ring_1_4.toml"]
design = "build/eco/src/designs/firenzo_sfs.json"

# The same RTL and bench as the overrun ECO's, so the same room for the mutant proofs
patience = 8

[files]
synth = "build/firenzo_sfs_base/synth.v"
def = "build/firenzo_sfs_base/final.def"
gds = "build/firenzo_sfs_base/final.gds"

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
