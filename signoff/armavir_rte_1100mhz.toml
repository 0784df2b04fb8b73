# armavir_rte_1100mhz sign-off configuration: the 1.1 GHz speed grade of armavir_rte (doc/spec.rst, Speed
# grades), on the RTL, bench, outline and pin order of the 1.0 GHz block, with its own constraints and layout;
# the limits come from the specification. Built and signed off by make signoff GRADE=1100mhz.
include = ["signoff/armavir_rte_1100mhz.limits.toml", "signoff/armavir_rte.common.toml", "signoff/armavir_rte.faults.toml"]
design = "build/armavir_rte_1100mhz/design.json"

[[mode]]
name = "func"
sdc = ["constraints/armavir_rte_1100mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armavir_rte_1100mhz_shift.sdc"]

[files]
synth = "build/armavir_rte_1100mhz/synth/synth.v"
def = "build/armavir_rte_1100mhz/final/final.def"
gds = "build/armavir_rte_1100mhz/final/final.gds"

# hand-off views committed under views/, each equal to the one that make views GRADE=1100mhz builds; the abstract
# LEF is the 1.0 GHz block's, since outline, pins and blockages are the same
[[rebuilt]]
committed = "views/armavir_rte.lef"
built = "build/armavir_rte_1100mhz/views/armavir_rte_1100mhz.lef"

[[rebuilt]]
committed = "views/armavir_rte_1100mhz_SS.lib"
built = "build/armavir_rte_1100mhz/views/armavir_rte_1100mhz_SS.lib"

[[rebuilt]]
committed = "views/armavir_rte_1100mhz_TT.lib"
built = "build/armavir_rte_1100mhz/views/armavir_rte_1100mhz_TT.lib"

[[rebuilt]]
committed = "views/armavir_rte_1100mhz_FF.lib"
built = "build/armavir_rte_1100mhz/views/armavir_rte_1100mhz_FF.lib"
