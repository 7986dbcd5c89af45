include = ["signoff/sfs_search.limits.toml", "signoff/sfs_search.common.toml"]
design = "designs/sfs_search.json"

[files]
synth = "build/sfs_search/synth.v"
def = "build/sfs_search/final.def"
gds = "build/sfs_search/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfs_search_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_search_shift.sdc"]
