# Search partition of the ECO-ready base (Specification, ECO-ready base): release 1.1's RTL, limits and
# constraint files, laid out afresh with spare groups and decoupling cells
include = ["signoff/sfs_search.limits.toml", "signoff/sfs_search.common.toml"]
design = "designs/sfs_search.json"

[files]
synth = "build/sfs_search_base/synth.v"
def = "build/sfs_search_base/final.def"
gds = "build/sfs_search_base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfs_search_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_search_shift.sdc"]
