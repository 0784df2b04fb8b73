# armavir_rte sign-off configuration; the limits come from the specification
include = ["signoff/armavir_rte.limits.toml", "signoff/armavir_rte.common.toml", "signoff/armavir_rte.faults.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/armavir_rte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armavir_rte_shift.sdc"]

[files]
synth = "build/armavir_rte/synth/synth.v"
def = "build/armavir_rte/final/final.def"
gds = "build/armavir_rte/final/final.gds"

# hand-off views committed under views/, each equal to the one that make views builds
[[rebuilt]]
committed = "views/armavir_rte.lef"
built = "build/armavir_rte/views/armavir_rte.lef"

[[rebuilt]]
committed = "views/armavir_rte_SS.lib"
built = "build/armavir_rte/views/armavir_rte_SS.lib"

[[rebuilt]]
committed = "views/armavir_rte_TT.lib"
built = "build/armavir_rte/views/armavir_rte_TT.lib"

[[rebuilt]]
committed = "views/armavir_rte_FF.lib"
built = "build/armavir_rte/views/armavir_rte_FF.lib"
